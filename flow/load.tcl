# Design loading for every stage

set_thread_count $::env(FLOW_THREADS)
source $::env(PNR_HOOKS)

# Read the kit's views
proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# Open the previous stage's database with timing
proc load_stage {db} {
  read_db $db
  read_libraries
  read_constraints
  set_wire_values
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the constraints, with the clock tree's expected cost added while the clocks are ideal
# Ideal clocks carry no insertion delay, so the derates that the tree will bring and its spread of latencies are
# missing before it is built. The stages before the tree judge setup against the constraints' uncertainty plus that
# allowance. The constraints' own figure is read from the file, so that the two never drift apart.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    return
  }
  set file [open $::env(SDC_FILE)]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text -> uncertainty]} {
    error "no setup uncertainty for all clocks in $::env(SDC_FILE)"
  }
  set total [expr {$uncertainty + $::env(CLOCK_TREE_SETUP_ALLOWANCE)}]
  set_clock_uncertainty -setup $total [all_clocks]
  puts [format "Setup uncertainty before the clock tree: %.1f ps (constraints %.1f, tree allowance %.1f)" $total \
    $uncertainty $::env(CLOCK_TREE_SETUP_ALLOWANCE)]
}

# Set the wire values, M8 and M9 too
# The kit's values stop at M7, and the grid's drop analysis refuses layers without resistance. M8 and M9 get the
# resistance of the kit's extraction rules.
proc set_wire_values {} {
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Write the stage's database, its DEF and a short report
proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
  write_verilog $::env(STAGE_DIR)/$name.v
}

# Hold the share of SLVT cells to a limit
# Timing repair picks SLVT wherever it gains, so the SLVT cells with the most slack return to LVT, which has the same
# footprint, until the share is met. Taps, physical cells and spares are not counted.
proc limit_slvt {share} {
  set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]
  set total 0
  set slvt {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match TAPCELL* $master] || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      lappend slvt $cell
    }
  }
  set excess [expr {[llength $slvt] - int(floor($share * $total))}]
  puts [format "SLVT cells: %d of %d (%.1f%%), limit %.1f%%" [llength $slvt] $total \
    [expr {100.0 * [llength $slvt] / $total}] [expr {100.0 * $share}]]
  if {$excess <= 0} {
    return 0
  }
  set ranked {}
  foreach cell $slvt {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $cell]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $entry 1]
    regsub {_SL$} [get_property $cell ref_name] {_L} lvt
    replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
  }
  puts "SLVT cells: $excess returned to LVT"
  return $excess
}
