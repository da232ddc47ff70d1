# Mullein-MCS functional mode, 1.5 GHz grade

# Clocks
set core_period 666.67
set reg_period 10000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical Liberty view only, so their own delays get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Mode
# Hold scan shift off, so that every flop captures its functional data.
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Descriptor stream
set desc_inputs [get_ports {desc_valid desc_kind[*] desc_data[*]}]
set_input_delay {*}$core_outside -max 280.0 $desc_inputs
set_input_delay {*}$core_outside -min 0.0 $desc_inputs
set_output_delay {*}$core_outside -max 280.0 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports desc_ready]

# Die ports
set die_inputs [get_ports {die0_ready die1_ready die2_ready die3_ready}]
set die_outputs [get_ports {die*_valid die*_data[*]}]
set_input_delay {*}$core_outside -max 340.0 $die_inputs
set_input_delay {*}$core_outside -min 0.0 $die_inputs
set_output_delay {*}$core_outside -max 340.0 $die_outputs
set_output_delay {*}$core_outside -min 0.0 $die_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Test pins
# Chains 0 to 14 shift on clk_core and chain 15 on clk_reg, so each scan port is timed in its own chain's domain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[15]}]

# scan_en reaches the flops and clock gates of both domains, so it is budgeted against both clocks.
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

# Crossings between the clocks
# The request, write flag, address and data cross from clk_reg through a two-stage synchronizer and holding registers
# that stay stable while the handshake crosses. The clocks are asynchronous, so each path is bounded to 666 ps, one
# functional core period of the grade, instead of being timed between unrelated edges.
set_max_delay 666.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning, and the bound above covers these paths.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge and read data return to clk_reg through the same handshake, with the same bound.
set_max_delay 666.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold between asynchronous clocks has no meaning, and the bound above covers these paths.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Asynchronous resets
# rst_core_n is asynchronous and feeds only the first stage of its own synchronizer, so its path is bounded to 666 ps,
# one functional core period of the grade.
set_max_delay 666.0 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous pin has no hold relation to the clock, and the bound above covers its path.
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous and feeds only the first stage of its own synchronizer, so its path is bounded to 666 ps,
# one functional core period of the grade.
set_max_delay 666.0 -ignore_clock_latency -from [get_ports rst_reg_n]
# An asynchronous pin has no hold relation to the clock, and the bound above covers its path.
set_false_path -hold -from [get_ports rst_reg_n]
