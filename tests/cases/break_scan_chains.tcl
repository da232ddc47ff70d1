# Broken scan chains for the floorplan check

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set out_dir $::env(BROKEN_DIR)
file mkdir $out_dir

# Read the chains
set handle [open $::env(SCAN_CHAINS)]
gets $handle header
set orders [dict create]
set clocks [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] chain position name clock
  dict lappend orders $chain $name
  dict set clocks $chain $clock
}
close $handle
proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Skip a flop in chain 3
# The scan input of position 6 moves to the output of position 4, so position 5 drives no scan input.
set order [dict get $orders 3]
set skipping [flop [lindex $order 6]]
set source [[flop [lindex $order 4]] findITerm QN]
[$skipping findITerm SI] disconnect
[$skipping findITerm SI] connect [$source getNet]
puts "Chain 3: [lindex $order 6] now follows [lindex $order 4]"

# Drop position 10 of chain 7 from the list only
set order [dict get $orders 7]
puts "Chain 7: [lindex $order 10] left off the list"
dict set orders 7 [lreplace $order 10 10]

# List chain 10 on the register clock
dict set clocks 10 clk_reg
puts "Chain 10: listed on clk_reg"

# Move a synchronizer's first stage to the end of its chain
# The flop after it takes its scan input, and the scan output moves from the old last flop to the first stage, so
# the chain stays connected and only its end is wrong.
set moved ""
dict for {chain order} $orders {
  if {$chain in {3 7 10}} {
    continue
  }
  set position [lsearch -glob $order *first_stage*]
  if {$position >= 0 && $position < [llength $order] - 1} {
    set moved $chain
    break
  }
}
if {$moved eq ""} {
  error "no chain has a synchronizer's first stage before its end"
}
set first [flop [lindex $order $position]]
set following [flop [lindex $order [expr {$position + 1}]]]
set last [flop [lindex $order end]]
set input_net [[$first findITerm SI] getNet]
[$following findITerm SI] disconnect
[$following findITerm SI] connect $input_net

# Find where the path to scan_out leaves the old last flop
set last_net [[$last findITerm QN] getNet]
set output [$block findBTerm "scan_out\[$moved\]"]
set net [$output getNet]
set tap $output
while {$net ne $last_net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$moved\] is not reached from [$last getName] through buffers"
  }
  set tap [[$driver getInst] findITerm A]
  set net [$tap getNet]
}
$tap disconnect
$tap connect [[$first findITerm QN] getNet]
[$first findITerm SI] disconnect
[$first findITerm SI] connect $last_net
dict set orders $moved [concat [lreplace $order $position $position] [list [$first getName]]]
puts "Chain $moved: [$first getName] moved to the end"

# Write the layout and the list
write_def $out_dir/place.def
set handle [open $out_dir/scan_chains.csv w]
puts $handle $header
dict for {chain order} $orders {
  set position 0
  foreach name $order {
    puts $handle "$chain,$position,$name,[dict get $clocks $chain]"
    incr position
  }
}
close $handle
puts "Broken chains written to $out_dir"
