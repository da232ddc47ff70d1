# Clock trunk of clk_core

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set core_net [$block findNet clk_core]

# Region of a point
# Four columns of 108 um and two rows split at the trunk's spine, eight regions in all.
set spine_y $::env(CLOCK_TRUNK_Y)
set column_width [expr {([[$block getDieArea] xMax] / double($db_units)) / 4.0}]
proc region_of {x y} {
  global column_width spine_y
  set column [expr {min(3, max(0, int(floor($x / $column_width))))}]
  set row [expr {$y >= $spine_y ? 1 : 0}]
  return [expr {$row * 4 + $column}]
}

proc inst_xy {inst} {
  global db_units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $db_units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $db_units}]]
}

proc place_at {inst x y} {
  global db_units
  $inst setLocation [expr {int(round($x * $db_units))}] [expr {int(round($y * $db_units))}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master_name name x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Sort the sinks of clk_core
# Flops hang on their region's tree. The registers behind one clock gate can lie all over the block, so each gate is
# copied for every region that holds enough of them, and large groups are halved until each copy drives a small
# local tree. A copy takes the gate's enable and test enable, so the gating is unchanged. Gates go to the middle of
# their registers, but a gate that is not split stays where placement put it: the centre of a die queue's registers
# lies in the narrow channels between its banks, where a gate, its tree's root and the balancing buffers raised the
# static drop over the limit.
set flop_groups [dict create]
set gates {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[string match SDF* $master]} {
    lassign [inst_xy $inst] x y
    dict lappend flop_groups [region_of $x $y] $iterm
  } else {
    error "clk_core reaches [$inst getName] ($master), neither a flop nor a clock gate"
  }
}

set minimum_group $::env(CLOCK_GATE_MIN_GROUP)
set gate_groups [dict create]
set gate_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      error "clock gate [$gate getName] drives [$inst getName], not a flop"
    }
    lassign [inst_xy $inst] x y
    dict lappend by_region [region_of $x $y] [list $iterm $x $y]
  }

  # Merge small groups into the nearest larger one
  while {[dict size $by_region] > 1} {
    set smallest ""
    foreach {region members} $by_region {
      if {$smallest eq "" || [llength $members] < [llength [dict get $by_region $smallest]]} {
        set smallest $region
      }
    }
    set members [dict get $by_region $smallest]
    if {[llength $members] >= $minimum_group} {
      break
    }
    set x0 [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
    set y0 [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
    set nearest ""
    set nearest_distance 1e30
    foreach {region others} $by_region {
      if {$region == $smallest} {
        continue
      }
      set x1 [expr {[tcl::mathop::+ {*}[lmap m $others {lindex $m 1}]] / [llength $others]}]
      set y1 [expr {[tcl::mathop::+ {*}[lmap m $others {lindex $m 2}]] / [llength $others]}]
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $region
      }
    }
    dict set by_region $nearest [concat [dict get $by_region $nearest] $members]
    dict unset by_region $smallest
  }

  # Halve large groups along their longer side
  set groups {}
  dict for {region members} $by_region {
    lappend groups $members
  }
  set split {}
  while {[llength $groups] > 0} {
    set members [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $members] <= $::env(CLOCK_GATE_MAX_GROUP)} {
      lappend split $members
      continue
    }
    set xs [lmap m $members {lindex $m 1}]
    set ys [lmap m $members {lindex $m 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }

  # Keep the gate for its largest group and copy it for the others
  set first 1
  foreach members [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $split] {
    set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
    if {$first} {
      set copy $gate
      set first 0
    } else {
      incr gate_count
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$gate_count"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net "[$gated_net getName]_copy$gate_count"]
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    if {$copy ne $gate || [llength $split] > 1} {
      place_at $copy $x $y
    }
    dict lappend gate_groups [region_of $x $y] $copy
  }
}
puts "Clock gates: [llength $gates], split into [expr {[llength $gates] + $gate_count}] by region"

# Build the trunk
# An H-tree from the north-centre pin: down to the spine under the descriptor buffer, out to the halves and the
# columns, then a tap above and below the spine in each column for the region's flops. The clock gates of a region
# are driven straight from the half above their column, with no tree of their own, so that a gate and its local tree
# arrive close to the region's flops.
set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set tap_buffer $::env(CLOCK_TAP_BUFFER)
set gate_buffer $::env(CLOCK_GATE_BUFFER)
set tap_offset $::env(CLOCK_TAP_OFFSET)
set die_width [expr {[[$block getDieArea] xMax] / double($db_units)}]
set centre [expr {$die_width / 2.0}]

foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set root [new_buffer $trunk_buffer clkbuf_trunk_root $centre $spine_y]
[$root findITerm A] connect $core_net
set root_net [new_clock_net clknet_trunk_root]
[$root findITerm Y] connect $root_net

set tree_nets {}
set gate_nets {}
foreach side {0 1} {
  set half_x [expr {$side ? $centre + $die_width / 4.0 : $centre - $die_width / 4.0}]
  set repeater [new_buffer $trunk_buffer clkbuf_trunk_repeater_$side [expr {($centre + $half_x) / 2.0}] $spine_y]
  [$repeater findITerm A] connect $root_net
  set repeater_net [new_clock_net clknet_trunk_repeater_$side]
  [$repeater findITerm Y] connect $repeater_net

  set half [new_buffer $trunk_buffer clkbuf_trunk_half_$side $half_x $spine_y]
  [$half findITerm A] connect $repeater_net
  set half_net [new_clock_net clknet_trunk_half_$side]
  [$half findITerm Y] connect $half_net

  foreach quarter {0 1} {
    set column [expr {2 * $side + $quarter}]
    set column_x [expr {($column + 0.5) * $column_width}]
    set branch [new_buffer $trunk_buffer clkbuf_trunk_column_$column $column_x $spine_y]
    [$branch findITerm A] connect $half_net
    set branch_net [new_clock_net clknet_trunk_column_$column]
    [$branch findITerm Y] connect $branch_net

    foreach row {0 1} {
      set region [expr {$row * 4 + $column}]
      set tap_y [expr {$row ? $spine_y + $tap_offset : $spine_y - $tap_offset}]

      if {[dict exists $flop_groups $region]} {
        set flop_tap [new_buffer $tap_buffer clkbuf_region_$region $column_x $tap_y]
        [$flop_tap findITerm A] connect $branch_net
        set flop_net [new_clock_net clknet_region_$region]
        [$flop_tap findITerm Y] connect $flop_net
        foreach iterm [dict get $flop_groups $region] {
          $iterm connect $flop_net
        }
        lappend tree_nets [$flop_net getName]
      }

      if {[dict exists $gate_groups $region]} {
        set gate_tap [new_buffer $gate_buffer clkbuf_gates_$region $column_x $tap_y]
        [$gate_tap findITerm A] connect $half_net
        set gate_net [new_clock_net clknet_gates_$region]
        [$gate_tap findITerm Y] connect $gate_net
        foreach gate [dict get $gate_groups $region] {
          [$gate findITerm CLK] connect $gate_net
        }
        lappend gate_nets [$gate_net getName]
      }

    }
  }
}

# List the nets for the tree builder
# Each region's flop net, every gated net, and the register clock. The gate nets are left as they are.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::clock_tree_nets [concat $tree_nets $gated_nets clk_reg]
puts "Tree nets: [llength $tree_nets] regions, [llength $gate_nets] gate nets, [llength $gated_nets] gated nets, clk_reg"

# Remember each flop's group for balancing
# A group is a region's own flops or the flops of one clock gate, and its root is the pin where delay can be added.
set ::clock_groups [dict create]
foreach net_name $tree_nets {
  set net [$block findNet $net_name]
  set driver ""
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend flops [[$iterm getInst] getName]
    }
  }
  dict set ::clock_groups $net_name [list [$driver getName] A $flops]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] ne "clk_reg"} {
    set flops {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend flops [[$iterm getInst] getName]
      }
    }
    dict set ::clock_groups [$inst getName] [list [$inst getName] CLK $flops]
  }
}

# Balance the groups' mean arrivals
# The tree builder balances inside each listed net only. Each round puts a chain of buffers ahead of the root of
# every group whose mean late arrival at the slow corner lies more than the tolerance before the latest group's,
# one buffer for each step of delay that is missing, rounded down so that no group passes the latest.
proc balance_clock_groups {rounds tolerance buffer_name step} {
  global block
  set flop_group [dict create]
  dict for {group entry} $::clock_groups {
    foreach flop [lindex $entry 2] {
      dict set flop_group [string map {\\ {}} $flop] $group
    }
  }
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    if {$added > 0} {
      detailed_placement
    }
    estimate_parasitics -placement
    set sums [dict create]
    set counts [dict create]
    set low 1e30
    set high -1e30
    set unmatched 0
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $flop_group $name]} {
        incr unmatched
        continue
      }
      set group [dict get $flop_group $name]
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      dict incr counts $group
      if {[dict exists $sums $group]} {
        dict set sums $group [expr {[dict get $sums $group] + $arrival}]
      } else {
        dict set sums $group $arrival
      }
    }
    if {$unmatched > 0} {
      error "$unmatched clk_core flops belong to no group"
    }
    set means [dict create]
    dict for {group sum} $sums {
      dict set means $group [expr {$sum / [dict get $counts $group]}]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early [dict filter $means script {group mean} {expr {$mean < $target - $tolerance}}]
    puts [format "Balance round %d: %d groups, flop arrival %.1f to %.1f ps, group means %.1f to %.1f ps, %d early" \
      $round [dict size $means] $low $high [tcl::mathfunc::min {*}[dict values $means]] $target [dict size $early]]
    if {[dict size $early] == 0 || $round == $rounds} {
      break
    }
    set master [[ord::get_db] findMaster $buffer_name]
    dict for {group mean} $early {
      lassign [dict get $::clock_groups $group] root_name root_pin
      set root [$block findInst $root_name]
      set iterm [$root findITerm $root_pin]
      set count [expr {max(1, int(floor(($target - $mean) / $step + 0.25)))}]
      for {set i 0} {$i < $count} {incr i} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master "clkbuf_delay_$added"]
        set delayed [odb::dbNet_create $block "clknet_delay_$added"]
        $delayed setSigType CLOCK
        incr added
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $iterm disconnect
        $iterm connect $delayed
        lassign [$root getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
    }
  }
  puts "Balance: $added delay buffers"
  foreach group [lsort [dict keys $means]] {
    puts [format "  %-60s %5d flops, mean %.1f ps" $group [dict get $counts $group] [dict get $means $group]]
  }
}
