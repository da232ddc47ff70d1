# Clock tree of mcs_top

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well before the flops, and hold repair would
# pay for it at every macro input. The pins are hung on their regions' taps once the trees are built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[$net getName] ne "clk_core"} {
    error "macro [$inst getName] is clocked from [$net getName]"
  }
  $pin disconnect
  lappend macro_clocks $inst
}
puts "Macro clock pins taken off: [llength $macro_clocks]"

# Build the trunk, then the trees of the regions and the clock gates
# The sink slew aim is set at the slow corner, so that routed leaves stay within the typical-corner limit.
source $::env(FLOW_DIR)/clock_trunk.tcl
build_clock_trees $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW) $::env(CTS_CLUSTER_SIZE) \
  $::env(CTS_CLUSTER_DIAMETER) $::env(CTS_MAX_SINK_SLEW) $::env(CTS_NDR) $::clock_tree_nets

# Hang the clock gates and SRAM clock pins on their regions' taps
hang_clock_gates
hang_macro_clocks $macro_clocks $::env(CTS_MACRO_BUFFER)
region_clock_groups
global_connect
detailed_placement

# Balance the groups, then buffer the copied gates' enables
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
balance_clock_groups $::env(CLOCK_BALANCE_ROUNDS) $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_DELAY_BUFFER) \
  $::env(CLOCK_DELAY_STEP)
estimate_parasitics -placement
repair_design
detailed_placement

# Time the tree
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(STAGE_DIR)/clock_latency.rpt

# Repair setup, then hold at both corners with the shift paths free
repair_setup_and_hold
estimate_parasitics -placement

report_clock_skew -digits 1
report_stage_timing cts
save_stage cts
