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
# An H-tree from the north-centre pin: down to the spine under the descriptor buffer, out to the halves, then a tap
# above and below the spine in each column. Each tap is the root of its region: it drives the tree of the region's
# free flops, and after that tree is built, the region's clock gates and SRAM clock pins. Every register of a region
# thus shares the clock path down to its tap, and the gates need no trunk branch of their own.
set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set tap_buffer $::env(CLOCK_TAP_BUFFER)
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
set ::region_taps [dict create]
foreach side {0 1} {
  set half_x [expr {$side ? $centre + $die_width / 4.0 : $centre - $die_width / 4.0}]
  set half [new_buffer $trunk_buffer clkbuf_trunk_half_$side $half_x $spine_y]
  [$half findITerm A] connect $root_net
  set half_net [new_clock_net clknet_trunk_half_$side]
  [$half findITerm Y] connect $half_net

  foreach quarter {0 1} {
    set column [expr {2 * $side + $quarter}]
    set column_x [expr {($column + 0.5) * $column_width}]
    foreach row {0 1} {
      set region [expr {$row * 4 + $column}]
      set tap_y [expr {$row ? $spine_y + $tap_offset : $spine_y - $tap_offset}]
      set tap [new_buffer $tap_buffer clkbuf_region_$region $column_x $tap_y]
      [$tap findITerm A] connect $half_net
      set region_net [new_clock_net clknet_region_$region]
      [$tap findITerm Y] connect $region_net
      set gates [expr {[dict exists $gate_groups $region] ? [dict get $gate_groups $region] : {}}]
      dict set ::region_taps $region [list [$tap getName] [$region_net getName] $gates]
      if {[dict exists $flop_groups $region]} {
        foreach iterm [dict get $flop_groups $region] {
          $iterm connect $region_net
        }
        lappend tree_nets [$region_net getName]
      }
    }
  }
}

# List the nets for the tree builder
# Each region's free flops, every gated net, and the register clock.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::clock_tree_nets [concat $tree_nets $gated_nets clk_reg]
puts "Tree nets: [llength $tree_nets] regions with free flops, [llength $gated_nets] gated nets, clk_reg"

# Hang the clock gates on their region's tap
# The tree builder leaves a gate's clock pin out of the region's tree, so each gate is joined to the tap's own net
# once the trees stand, next to the region tree's root.
proc hang_clock_gates {} {
  global block
  dict for {region entry} $::region_taps {
    lassign $entry tap_name net_name gates
    set net [$block findNet $net_name]
    foreach gate $gates {
      [$gate findITerm CLK] connect $net
    }
  }
}

# Hang each SRAM clock pin on its region's tap
# Each macro gets a buffer of its own just outside the bank rows, above its clock pin, so that no clock cell stands
# in the channels between the banks. The buffer is driven from the tap, which is early, and balancing brings it to
# the region's flops.
proc hang_macro_clocks {macros buffer_name} {
  global block db_units
  set master [[ord::get_db] findMaster $buffer_name]
  set count 0
  foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set region [region_of [expr {double($pin_x) / $db_units}] [expr {double($pin_y) / $db_units}]]
    if {![dict exists $::region_taps $region]} {
      error "no region tap for macro [$inst getName]"
    }
    lassign [dict get $::region_taps $region] tap_name net_name
    set buffer [odb::dbInst_create $block $master "macro_clkbuf_$count"]
    set net [new_clock_net "macro_clknet_$count"]
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Stand the buffer above the macro's clock pin, clear of the macro and its halo
    # A macro against the core's north edge gets it beside the pin instead, on the pin's side.
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set y [expr {[$box yMax] + 2 * $db_units}]
    if {$y + [$master getHeight] > [$core yMax]} {
      set y [expr {min($pin_y, [$core yMax] - [$master getHeight])}]
      set side [expr {$pin_x <= ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
      set x [expr {$pin_x + $side * 2 * $db_units}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend ::clock_groups_pending $region [list [$buffer getName] A [list [$inst getName]]]
    puts [format "Macro %s clocked by %s from %s" [$inst getName] [$buffer getName] $net_name]
    incr count
  }
}

# Sort the registers into groups for balancing
# A group is a region's free flops, the flops of one clock gate, or one SRAM, and its root is the pin where delay
# can be added. The region tree's root buffers are found on the tap's net once the trees stand.
proc region_clock_groups {} {
  global block
  set ::clock_groups [dict create]
  dict for {region entry} $::region_taps {
    lassign $entry tap_name net_name gates
    set net [$block findNet $net_name]
    set roots {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match macro_clkbuf_* [$inst getName]]} {
        continue
      }
      lappend roots $iterm
    }
    set free {}
    foreach iterm $roots {
      set free [concat $free [sinks_below [$iterm getInst]]]
    }
    if {[llength $free] > 0} {
      # Free flops straight on the tap net are padded with the rest at the tap's first tree buffer
      if {[llength $roots] != 1 || ![string match BUF* [[[[lindex $roots 0] getInst] getMaster] getName]]} {
        error "region $region tap net has [llength $roots] loads besides gates and macros, expected one tree root"
      }
      set root [[lindex $roots 0] getInst]
      dict set ::clock_groups "region_$region" [list [$root getName] A $free $region 1]
    }
    foreach gate $gates {
      dict set ::clock_groups [$gate getName] [list [$gate getName] CLK [sinks_below $gate] $region 1]
    }
    if {[info exists ::clock_groups_pending] && [dict exists $::clock_groups_pending $region]} {
      foreach entry [dict get $::clock_groups_pending $region] {
        lassign $entry root_name root_pin sinks
        dict set ::clock_groups $root_name [list $root_name $root_pin $sinks $region 0]
      }
    }
    dict set ::clock_groups "tap_$region" [list $tap_name A {} $region 0]
  }
}

# Registers driven through the clock buffers and gates below an instance
proc sinks_below {inst} {
  set sinks {}
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    return {}
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set sinks [concat $sinks [sinks_below $load]]
    } else {
      lappend sinks [$load getName]
    }
  }
  return $sinks
}

# Balance the groups' mean arrivals
# The tree builder balances inside each listed net only. The groups of each region are first brought to the
# region's latest flop group by chains of buffers ahead of their roots, then each region as a whole to the latest
# region by a chain ahead of its tap, so that delay shared by a region is added once, above all its registers. SRAM
# groups follow their region and never set its aim. A chain gets the number of steps of delay that are missing,
# rounded. Its first buffer drives a large root pin and is slower than a step, so a group that ends up later than its
# aim by over half a step loses the last buffer of its chain.
proc add_delay_buffer {root_name root_pin buffer_name} {
  global block
  set master [[ord::get_db] findMaster $buffer_name]
  set root [$block findInst $root_name]
  set iterm [$root findITerm $root_pin]
  lassign [clear_of_channels {*}[$root getLocation]] x y
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master "clkbuf_delay_$::delay_names"]
  set delayed [odb::dbNet_create $block "clknet_delay_$::delay_names"]
  $delayed setSigType CLOCK
  incr ::delay_names
  incr ::delay_buffers
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend ::delay_chains "$root_name/$root_pin" $buffer
}

# Move a point out of a channel between two macros to just above them
# A clock gate that placement left between two banks keeps its place, but its delay chain stands at the channel's
# mouth, because the static drop is highest in the channels.
proc clear_of_channels {x y} {
  global block db_units
  set reach [expr {12 * $db_units}]
  set west ""
  set east ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[$box xMax] <= $x && $x - [$box xMax] < $reach} {
      set west $box
    } elseif {[$box xMin] >= $x && [$box xMin] - $x < $reach} {
      set east $box
    }
  }
  if {$west eq "" || $east eq ""} {
    return [list $x $y]
  }
  return [list $x [expr {max([$west yMax], [$east yMax]) + 2 * $db_units}]]
}

proc chain_length {root_name root_pin} {
  set key "$root_name/$root_pin"
  return [expr {[dict exists $::delay_chains $key] ? [llength [dict get $::delay_chains $key]] : 0}]
}

proc remove_delay_buffer {root_name root_pin} {
  global block
  set key "$root_name/$root_pin"
  if {![dict exists $::delay_chains $key] || [llength [dict get $::delay_chains $key]] == 0} {
    return 0
  }
  set chain [dict get $::delay_chains $key]
  set buffer [lindex $chain end]
  dict set ::delay_chains $key [lrange $chain 0 end-1]
  set iterm [[$block findInst $root_name] findITerm $root_pin]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $iterm connect $input
  incr ::delay_buffers -1
  return 1
}

# Mean late arrival at the slow corner of each group's registers
proc clock_group_means {sink_group} {
  estimate_parasitics -placement
  set sums [dict create]
  set counts [dict create]
  set unmatched 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $sink_group $name]} {
      incr unmatched
      continue
    }
    set group [dict get $sink_group $name]
    dict incr counts $group
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + \
      [get_property $pin arrival_max_rise]}]
  }
  if {$unmatched > 0} {
    error "$unmatched clk_core registers belong to no group"
  }
  set means [dict create]
  dict for {group sum} $sums {
    dict set means $group [list [expr {$sum / [dict get $counts $group]}] [dict get $counts $group]]
  }
  return $means
}

# Add or take off chain buffers at a root so that its arrival comes near an aim
# A root that has lost a buffer keeps its chain from then on, so that it cannot swing about its aim.
proc move_towards {root_name root_pin missing tolerance step buffer_name} {
  if {[dict exists $::settled_roots "$root_name/$root_pin"]} {
    return 0
  }
  if {$missing > $tolerance} {
    set count [expr {int(round($missing / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      add_delay_buffer $root_name $root_pin $buffer_name
    }
    return $count
  }
  if {$missing < -0.5 * $step} {
    dict set ::settled_roots "$root_name/$root_pin" 1
    return [remove_delay_buffer $root_name $root_pin]
  }
  return 0
}

proc balance_clock_groups {rounds tolerance buffer_name step} {
  set sink_group [dict create]
  dict for {group entry} $::clock_groups {
    foreach sink [lindex $entry 2] {
      dict set sink_group [string map {\\ {}} $sink] $group
    }
  }
  set ::delay_buffers 0
  set ::delay_names 0
  set ::delay_chains [dict create]
  set ::settled_roots [dict create]

  # Inside each region
  # The aim is the latest flop group without a chain, which no buffer can bring earlier.
  set means [clock_group_means $sink_group]
  for {set round 1} {$round <= $rounds} {incr round} {
    set region_aim [dict create]
    dict for {group entry} $means {
      lassign [dict get $::clock_groups $group] root_name root_pin sinks region sets_aim
      set mean [lindex $entry 0]
      if {$sets_aim && [chain_length $root_name $root_pin] == 0 &&
          (![dict exists $region_aim $region] || $mean > [dict get $region_aim $region])} {
        dict set region_aim $region $mean
      }
    }
    set changes 0
    dict for {group entry} $means {
      lassign [dict get $::clock_groups $group] root_name root_pin sinks region
      set missing [expr {[dict get $region_aim $region] - [lindex $entry 0]}]
      incr changes [move_towards $root_name $root_pin $missing $tolerance $step $buffer_name]
    }
    if {$changes == 0} {
      break
    }
    detailed_placement
    set means [clock_group_means $sink_group]
    set spread 0.0
    dict for {group entry} $means {
      set region [lindex [dict get $::clock_groups $group] 3]
      set spread [expr {max($spread, abs([lindex $entry 0] - [dict get $region_aim $region]))}]
    }
    puts [format "Balance inside regions, round %d: %d chain buffers changed, groups within %.1f ps of their region's aim" \
      $round $changes $spread]
  }

  # Regions as a whole, by the mean of their flops
  for {set round 1} {$round <= $rounds} {incr round} {
    set sums [dict create]
    set counts [dict create]
    dict for {group entry} $means {
      lassign [dict get $::clock_groups $group] root_name root_pin sinks region sets_aim
      if {$sets_aim} {
        lassign $entry mean count
        dict incr counts $region $count
        dict set sums $region [expr {([dict exists $sums $region] ? [dict get $sums $region] : 0.0) + $mean * $count}]
      }
    }
    set region_mean [dict map {region sum} $sums {expr {$sum / [dict get $counts $region]}}]
    set aim 0.0
    dict for {region mean} $region_mean {
      if {[chain_length {*}[lrange [dict get $::clock_groups "tap_$region"] 0 1]] == 0} {
        set aim [expr {max($aim, $mean)}]
      }
    }
    puts [format "Balance of regions, round %d: region means %s ps, aim %.1f ps" $round \
      [join [lmap {region mean} $region_mean {format "%d:%.1f" $region $mean}] " "] $aim]
    set changes 0
    dict for {region mean} $region_mean {
      lassign [dict get $::clock_groups "tap_$region"] root_name root_pin
      incr changes [move_towards $root_name $root_pin [expr {$aim - $mean}] $tolerance $step $buffer_name]
    }
    if {$changes == 0} {
      break
    }
    detailed_placement
    set means [clock_group_means $sink_group]
  }

  puts "Balance: $::delay_buffers delay buffers"
  dict for {group entry} [lsort -stride 2 $means] {
    puts [format "  %-60s %5d registers, mean %.1f ps" $group [lindex $entry 1] [lindex $entry 0]]
  }
}
