# Broken scan chains for the scan shift check

lassign $argv netlist_file chains_file out_dir
file mkdir $out_dir

# Read the chains
set handle [open $chains_file]
set rows [split [string trimright [read $handle] \n] \n]
close $handle
set positions [dict create]
for {set index 1} {$index < [llength $rows]} {incr index} {
  lassign [split [lindex $rows $index] ,] chain position name
  dict set positions $chain $position [list $index [string map {\\ {}} $name]]
}

# Swap two neighbouring flops of chain 3 in the list
set middle [expr {[dict size [dict get $positions 3]] / 2}]
set first [lindex [dict get $positions 3 $middle] 0]
set second [lindex [dict get $positions 3 [expr {$middle + 1}]] 0]
lassign [split [lindex $rows $first] ,] chain position_a name_a clock
lassign [split [lindex $rows $second] ,] chain position_b name_b clock
lset rows $first [join [list $chain $position_a $name_b $clock] ,]
lset rows $second [join [list $chain $position_b $name_a $clock] ,]
set handle [open $out_dir/swapped_chains.csv w]
puts $handle [join $rows \n]
close $handle
puts "scan_shift_faults: chain 3 positions $position_a and $position_b swapped in $out_dir/swapped_chains.csv"

# Find the scan input connection of one flop in the netlist text
proc scan_input {netlist name} {
  set start [string first "\\$name " $netlist]
  if {$start < 0} {
    set start [string first " $name (" $netlist]
  }
  if {$start < 0} {
    error "no instance $name in the netlist"
  }
  set open [expr {[string first ".SI(" $netlist $start] + 4}]
  set close [expr {[string first ")" $netlist $open] - 1}]
  return [list $open $close [string range $netlist $open $close]]
}

# Feed a flop of chain 7 from the scan input of the flop before it, so that one flop drops out
set handle [open $netlist_file]
set netlist [read $handle]
close $handle
set middle [expr {[dict size [dict get $positions 7]] / 2}]
set skipped [lindex [dict get $positions 7 $middle] 1]
set fed [lindex [dict get $positions 7 [expr {$middle + 1}]] 1]
lassign [scan_input $netlist $skipped] -> -> skipped_net
lassign [scan_input $netlist $fed] open close fed_net
set netlist [string replace $netlist $open $close $skipped_net]
set handle [open $out_dir/bypassed.v w]
puts -nonewline $handle $netlist
close $handle
puts "scan_shift_faults: chain 7 position $middle bypassed ($fed_net replaced by $skipped_net) in $out_dir/bypassed.v"
