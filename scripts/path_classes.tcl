# Worst setup paths by class

# Load the stage at the slow corner
# Before the clock tree the constraints get the tree allowance, as in placement; after it the clocks propagate.
source $::env(FLOW_DIR)/corners.tcl
set stage_db $::env(PREVIOUS_DB)
set corner {-corner slow}
if {[string match */place.odb $stage_db] || [string match */scan.odb $stage_db]} {
  set corner {}
  load_stage $stage_db
  estimate_parasitics -placement
} else {
  load_corners $stage_db
  set_propagated_clock [all_clocks]
  if {[string match */cts.odb $stage_db]} {
    estimate_parasitics -placement
  } else {
    extract_with_couplings $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
}
set mode [expr {[info exists ::env(PATH_MODE)] ? $::env(PATH_MODE) : "func"}]
if {$mode eq "shift"} {
  read_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
  set_propagated_clock [all_clocks]
}

# Classify the worst path of each end
# The first class whose start or end pattern matches takes the path.
set classes {
  {retire_loop end u_retire.*}
  {die_outputs end die*}
  {descriptor_inputs start desc_*}
  {die_inputs start die*}
  {register_read end u_csr.read_data*}
  {rebase end u_rebase.*}
  {lanes end g_lane*}
  {compactor end *u_compactor*}
  {die_queues end g_die*}
  {descriptor_buffer end u_desc*}
  {input_stage end u_input*}
}
set worst [dict create]
set count [dict create]
set paths [find_timing_paths -path_delay max {*}$corner -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max 30 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set slack [sta::time_sta_ui [$path slack]]
  set name other
  foreach class $classes {
    lassign $class label side pattern
    if {[string match $pattern [expr {$side eq "end" ? $end : $start}]]} {
      set name $label
      break
    }
  }
  if {![dict exists $worst $name]} {
    dict set worst $name [list $slack $start $end]
    dict set count $name 0
  }
  if {$slack < 0} {
    dict incr count $name
  }
}

# Print one line a class
puts [format "path_classes: mode %s, %d ends within 30 ps at SS" $mode [llength $paths]]
foreach class [concat $classes {{other}}] {
  set name [lindex $class 0]
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack start end
    puts [format "class %-18s %7.1f ps  %4d ends negative  %s -> %s" $name $slack [dict get $count $name] $start $end]
  } else {
    puts [format "class %-18s   above 30 ps" $name]
  }
}
