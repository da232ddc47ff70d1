# Timing ECO on the routed mcs_top

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(PREVIOUS_DB)
set_propagated_clock [all_clocks]

# Time the routed design on extracted wires
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_with_couplings $rules
report_stage_timing routed

# Repair what is left on the routed database
free_scan_enable
repair_routed $::env(ECO_ROUNDS) $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_with_couplings $rules
report_stage_timing eco
save_stage eco
