# Timing ECO on the routed mcs_top

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(PREVIOUS_DB)
set_propagated_clock [all_clocks]

# Time the routed design on extracted wires
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_with_couplings $rules
report_stage_timing routed

# Repair the slew of the scan enable's tree
# Case analysis holds scan_en in both modes' constraints, so no repair sees the slews of its nets, while sign-off
# judges them. With scan_en free, repair_design mends them on extracted wires, keeping a tenth of each limit in hand
# for sign-off's extraction, and the nets it touched are routed again.
free_scan_enable
global_route -start_incremental
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_with_couplings $rules

# Give the registers that end late paths the fastest flavour
speed_up_late_registers $::env(LATE_REGISTER_MARGIN)

# Repair what is left on the routed database
# scan_en stays held by case analysis here. Freed, its input delay on the register clock makes every scan enable
# pin miss by over 5 ns in this mode's constraints, and the repair spends its rounds on those ends. The shift paths'
# hold was repaired on global routes with scan_en free, and the shift mode's own constraints time them.
repair_routed $::env(ECO_ROUNDS) $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_with_couplings $rules
report_stage_timing eco
save_stage eco
