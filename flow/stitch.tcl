# Scan chain stitching by location

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)

# Find the clock port behind a clock pin
# A flop is clocked from its port directly or through clock gates, so the walk goes back through each gate's clock
# input until it reaches a port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by domain, spares apart
set domains [dict create clk_core {} clk_reg {}]
set spare_flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  if {[string match spare_* [$inst getName]]} {
    dict lappend spare_flops $source [list $x $y $inst]
  } else {
    dict lappend domains $source [list $x $y $inst]
  }
}
puts "Scan flops: [llength [dict get $domains clk_core]] on clk_core, [llength [dict get $domains clk_reg]] on clk_reg"
puts "Spare flops: [llength [dict get $spare_flops clk_core]] on clk_core, [llength [dict get $spare_flops clk_reg]]\
  on clk_reg"

# Order one chain as a loop from the west edge
# The chain runs east along the upper half of its band and back west along the lower half, so that it starts and
# ends beside the scan ports on the west edge.
proc loop_order {flops} {
  set by_y [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $by_y $half end]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Split the core flops into bands of equal count
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set chains {}
set bands {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [loop_order [lrange $core_flops $first $last]]
  lappend bands [list [lindex $core_flops $first 1] [lindex $core_flops $last 1]]
}
lappend chains [loop_order [dict get $domains clk_reg]]

# Find the flop that a flop alone feeds
# A synchronizer stage reaches the next through its reset gate, so single-load gates are followed.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[string match SDFH* [[$load_inst getMaster] getName]]} {
      return $load_inst
    }
    foreach iterm [$load_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Keep each synchronizer's stages together
# A first stage may feed nothing but its second stage, so the second stage is moved to follow it in the chain, and
# no chain ends on a first stage.
set synchronizers 0
set first_stages {}
foreach order $chains {
  foreach inst $order {
    if {[string match *first_stage* [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
foreach inst $first_stages {
  set second [next_flop $inst]
  if {$second eq ""} {
    error "synchronizer stage [$inst getName] feeds no single flop"
  }
  set found 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set position [lsearch -exact $order $second]
    if {$position >= 0} {
      lset chains $chain [lreplace $order $position $position]
      set found 1
    }
  }
  if {!$found} {
    error "second stage of [$inst getName] is on no chain"
  }
  set placed 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set position [lsearch -exact $order $inst]
    if {$position >= 0} {
      if {($chain < $core_chains) != [string match clk_core [clock_source [$second findITerm CLK]]]} {
        error "synchronizer stages [$inst getName] and [$second getName] are in different domains"
      }
      lset chains $chain [linsert $order [expr {$position + 1}] $second]
      set placed 1
    }
  }
  if {!$placed} {
    error "[$inst getName] is on no chain"
  }
  incr synchronizers
}
puts "Synchronizers kept together: $synchronizers"

# Put the spare flops at the ends of the chains of their clock
# A spare flop that an ECO puts to use then stays on a chain with only its D rewired. A core spare joins the chain
# whose band of rows lies nearest, and the spares of one chain run from east to west, towards the scan outputs.
set chain_spares [dict create]
foreach entry [dict get $spare_flops clk_core] {
  set y [lindex $entry 1]
  set nearest 0
  set nearest_distance ""
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lassign [lindex $bands $chain] low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $chain
      set nearest_distance $distance
    }
  }
  dict lappend chain_spares $nearest $entry
}
dict set chain_spares $core_chains [dict get $spare_flops clk_reg]
foreach {chain entries} $chain_spares {
  set order [lindex $chains $chain]
  foreach entry [lsort -integer -decreasing -index 0 $entries] {
    lappend order [lindex $entry 2]
  }
  lset chains $chain $order
}

# Remove the scan input ties
set ties 0
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties
  }
}
puts "Scan input ties removed: $ties"

# Join each chain from its scan input to its scan output
# The flops have only QN, so each stage inverts the shifted bit.
set chain_file [open $::env(STAGE_DIR)/scan_chains.csv w]
puts $chain_file "chain,position,instance,clock"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "no scan port for chain $chain"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output_pin [$inst findITerm QN]
    set net [$output_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output_pin connect $net
    }
    puts $chain_file "$chain,$position,[$inst getName],$clock"
    incr position
  }

  # Free the scan output from its tie
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  puts "Chain $chain: [llength $order] flops on $clock"
}
close $chain_file
