# Routing of mcs_top

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(PREVIOUS_DB)
set_propagated_clock [all_clocks]

# Route globally
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on global routes
repair_design
repair_setup_and_hold
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_timing repaired

# Check antennas on the guides
check_antennas -report_file $::env(STAGE_DIR)/antenna_guides.rpt

# Route in detail
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
save_stage route
