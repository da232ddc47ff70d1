# Timing model against flat timing

source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] port_arcs.tcl]

# Read the flat figures
set flat {}
set handle [open $::env(FLAT_TIMING)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] port check value
  dict set flat $port $check $value
}
close $handle
if {[dict size $flat] == 0} {
  puts "check_views: FAIL, no flat figures in $::env(FLAT_TIMING)"
  exit 1
}

# Read the model inside its wrapper
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design $::env(TOP)_wrapper
puts "Model: $::env(MODEL) at $::env(CORNER)"

# Take the clocks, loads and derates of the mode's constraints
# The model's delays are nominal and take the parent's derates, as in the flat design, while its checks already hold
# them. Lines that name pins, cells or library cells inside the block are left out, since the model has none.
set handle [open $::env(MODE_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(create_clock|set_propagated_clock|set_load|set_timing_derate)\s} $line]
      && ![regexp {get_(pins|cells|lib_cells)} $line]} {
    eval $line
  }
}
close $handle

# Compare each arc within the tolerance
set tolerance $::env(TOLERANCE_PS)
puts "Tolerance: $tolerance ps"
set model [time_ports [dict keys [dict filter $flat script {port checks} {dict exists $checks setup}]] \
  [dict keys [dict filter $flat script {port checks} {dict exists $checks output_max}]]]
set compared 0
dict for {port checks} $flat {
  dict for {check value} $checks {
    set modelled [dict get $model $port $check]
    set difference [expr {$modelled - $value}]
    verdict "${port}_$check" [expr {abs($difference) <= $tolerance}] \
      [format "model %.2f ps, flat %.2f ps, difference %+.2f ps" $modelled $value $difference]
    incr compared
  }
}

if {$failures > 0} {
  puts "check_views: FAIL, $failures of $compared arcs beyond $tolerance ps at $::env(CORNER)"
  exit 1
}
puts "check_views: PASS, $compared arcs within $tolerance ps at $::env(CORNER)"
