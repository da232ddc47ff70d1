# Stand-alone constraints of one mode of mcs_top

set_thread_count 4
source $::env(FLOW_DIR)/views.tcl

# Read every corner with its parasitics
# The port budgets count from the register nearest the mean clock arrival at every corner, so all corners are
# loaded when that register is chosen.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FINAL_DB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(TOP)_$corner.spef
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write them with every delay resolved
write_sdc -digits 4 $::env(OUTPUT_SDC)

# Name driving cells without their library
# The timer names the slow corner's library in each driving cell, which a session at another corner doesn't load.
set handle [open $::env(OUTPUT_SDC)]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $::env(OUTPUT_SDC) w]
puts -nonewline $handle $text
close $handle
puts "Constraints: $::env(OUTPUT_SDC) from $::env(MODE_SDC)"
