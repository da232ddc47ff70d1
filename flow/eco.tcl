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
# A grade may aim the routed repair past zero (ECO_SETUP_MARGIN); unset, the margin is that of the earlier stages.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
repair_routed $::env(ECO_ROUNDS) $eco_setup_margin $::env(HOLD_SLACK_MARGIN) $rules

# Speed up the closest paths by flavour alone
# A grade may give the cells of the paths within ECO_SLVT_PATH_MARGIN at SS the SLVT flavour, to keep a few
# picoseconds over the spread between the flow's timing and sign-off's. Unset, nothing changes.
if {[info exists ::env(ECO_SLVT_PATH_MARGIN)] && $::env(ECO_SLVT_PATH_MARGIN) ne ""} {
  speed_up_late_paths $::env(ECO_SLVT_PATH_MARGIN) $::env(SLVT_MAX_SHARE)
  report_stage_timing flavour
}

# Buffer the ports that repair left on logic
# Setup repair takes buffers out of late paths, port buffers among them, while sign-off wants a buffer between each
# port and the logic. A port left on logic gets a buffer beside its pin, and only the nets that change are routed
# again. Clock ports and ports on tie cells are left as they are.
global_route -start_incremental
set bare {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $port
      break
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port $bare {
  set box [$port getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports [$port getName]]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net
  puts "Port [$port getName] on logic: buffered"
}
if {[llength $bare] > 0} {
  detailed_placement
}
global_route -end_incremental
if {[llength $bare] > 0} {
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_with_couplings $rules
report_stage_timing eco
save_stage eco
