# Fill and final views of mcs_top

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(PREVIOUS_DB)

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the final views
set base $::env(STAGE_DIR)/$::env(TOP)
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pwr.v

# Extract the final wires for the project's own clock checks
extract_with_couplings $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
