# Scan shift inputs from a netlist and its chain list

lassign $argv netlist_file chains_file out_dir
if {$out_dir eq ""} {
  puts "usage: tclsh scan_shift.tcl NETLIST CHAINS OUT_DIR"
  exit 2
}
file mkdir $out_dir
set problems 0

proc problem {message} {
  global problems
  puts "scan_shift: $message"
  incr problems
}

# Read the chain list
puts "scan_shift: reading $chains_file"
set handle [open $chains_file]
gets $handle header
if {$header ne "chain,position,instance,clock"} {
  puts "scan_shift: unexpected header '$header'"
  exit 1
}
set chains [dict create]
set clocks [dict create]
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line ,]
  lassign $fields chain position name clock
  if {[llength $fields] != 4 || ![string is digit -strict $chain] || ![string is digit -strict $position]
      || $name eq "" || $clock ni {clk_core clk_reg}} {
    puts "scan_shift: line $line_number not understood: $line"
    exit 1
  }
  set chain [scan $chain %d]
  dict set clocks $chain $clock 1
  dict lappend chains $chain [list [scan $position %d] [string map {\\ {}} $name]]
}
close $handle
dict for {chain listed} $clocks {
  if {[dict size $listed] > 1} {
    problem "chain $chain mixes [join [dict keys $listed] { and }]"
  }
  dict set clocks $chain [lindex [dict keys $listed] 0]
}

# Read the netlist
puts "scan_shift: reading $netlist_file"
set handle [open $netlist_file]
set netlist [read $handle]
close $handle
if {![regexp {\n\s*input\s*\[(\d+):0\]\s*scan_in\s*;} $netlist -> top_bit]} {
  puts "scan_shift: no scan_in port in the netlist"
  exit 1
}
set chain_count [expr {$top_bit + 1}]
set scan_flops [dict create]
foreach {-> name} [regexp -all -inline -line {^\s*SDFH\w+\s+\\?(\S+)} $netlist] {
  dict set scan_flops $name 0
}
puts "scan_shift: $chain_count scan ports, [dict size $scan_flops] scan flops in the netlist"

# Check that every chain is complete and every scan flop is on one chain
set lengths {}
set domains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    problem "chain $chain has no flops"
    lappend lengths 0
    lappend domains 0
    continue
  }
  set order [lsort -integer -index 0 [dict get $chains $chain]]
  set expected 0
  foreach entry $order {
    lassign $entry position name
    if {$position != $expected} {
      problem "chain $chain has position $position where $expected was expected"
      set expected $position
    }
    incr expected
    if {![dict exists $scan_flops $name]} {
      problem "chain $chain position $position: $name is not a scan flop of the netlist"
    } elseif {[dict get $scan_flops $name]} {
      problem "chain $chain position $position: $name is listed twice"
    } else {
      dict set scan_flops $name 1
    }
  }
  dict set chains $chain $order
  lappend lengths [llength $order]
  lappend domains [expr {[dict get $clocks $chain] eq "clk_reg"}]
}
foreach chain [dict keys $chains] {
  if {$chain >= $chain_count} {
    problem "chain $chain has no scan port"
  }
}
set unchained 0
dict for {name listed} $scan_flops {
  if {!$listed} {
    if {$unchained < 5} {
      problem "$name is on no chain"
    }
    incr unchained
  }
}
if {$unchained > 5} {
  problem "[expr {$unchained - 5}] more scan flops are on no chain"
}
if {$problems > 0} {
  puts "scan_shift: FAIL, chain list problems: $problems"
  exit 1
}

# Map the LVT and SLVT cells onto the RVT models, the only cell models in the kit
# The flavours differ in their transistors alone, so the logic is the same.
set handle [open $out_dir/netlist.v w]
puts -nonewline $handle [regsub -all {(_ASAP7_75t)_(?:L|SL) } $netlist {\1_R }]
close $handle

# Write the chain constants and the taps on every flop output
set max_length [tcl::mathfunc::max {*}$lengths]
set handle [open $out_dir/scan_shift_chains.sv w]
puts $handle "// Scan chains of $netlist_file\n"
puts $handle "package scan_shift_chains;"
puts $handle "  localparam int CHAIN_COUNT = $chain_count;"
puts $handle "  localparam int MAX_LENGTH = $max_length;"
puts $handle "  localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $handle "  localparam bit CHAIN_ON_REG \[CHAIN_COUNT\] = '{[join $domains {, }]};"
puts $handle "endpackage\n"
puts $handle "module scan_shift_stages (\n  output wire \[scan_shift_chains::MAX_LENGTH-1:0\] stage \[scan_shift_chains::CHAIN_COUNT\]\n);"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach entry [dict get $chains $chain] {
    lassign $entry position name
    puts $handle "  assign stage\[$chain\]\[$position\] = scan_shift.dut.\\$name .QN;"
  }
}
puts $handle "endmodule"
close $handle
puts "scan_shift: [llength $lengths] chains, longest $max_length, inputs written to $out_dir"
