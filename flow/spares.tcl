# Spare cells of mcs_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the row under a point
# Rows are cut around the macros and their halos, so a point under either lies in no row.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

proc box_holds {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Lay the grid over the core
# Points sit at the centres of equal cells of about the pitch, so the grid spans the core evenly.
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $grid_rows)}]
    if {[row_at $x $y] ne ""} {
      lappend points [list $x $y grid]
    }
  }
}
puts "Spare grid: $columns x $grid_rows points, [llength $points] on free rows"

# Add a point in each channel between bank pairs
# A channel is a gap between two banks side by side that is wide enough for a group and narrower than the retire
# area. It gets a point of its own unless a grid point already lies in it.
lassign $::env(SPARE_CHANNEL_WIDTH) channel_min channel_max
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SPARE_CHANNEL_MACRO)} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set channels 0
for {set index 1} {$index < [llength $banks]} {incr index} {
  set west [[lindex $banks [expr {$index - 1}] 1] getBBox]
  set east [[lindex $banks $index 1] getBBox]
  set gap [expr {double([$east xMin] - [$west xMax]) / $dbu}]
  if {$gap < $channel_min || $gap > $channel_max} {
    continue
  }
  set channel [list [$west xMax] [expr {max([$west yMin], [$east yMin])}] [$east xMin] \
    [expr {min([$west yMax], [$east yMax])}]]
  set taken 0
  foreach point $points {
    if {[box_holds $channel [lindex $point 0] [lindex $point 1]]} {
      set taken 1
    }
  }
  if {!$taken} {
    lassign $channel x0 y0 x1 y1
    lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] channel]
    incr channels
  }
}
puts "Spare channels: $channels"

# Add a point in the retire fence unless one lies in it
set fence [$block findRegion $::env(SPARE_FENCE)]
if {$fence eq "NULL"} {
  error "no region $::env(SPARE_FENCE)"
}
set boundary [lindex [$fence getBoundaries] 0]
set fence_box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
set fence_group [$block findGroup $::env(SPARE_FENCE)]
set taken 0
foreach point $points {
  if {[box_holds $fence_box [lindex $point 0] [lindex $point 1]]} {
    set taken 1
  }
}
if {!$taken} {
  lassign $fence_box x0 y0 x1 y1
  lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] fence]
}

# Find the register bridge's flops
# The group nearest their centre takes the register clock.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_REG_UNIT) [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  error "no flop matches SPARE_REG_UNIT ($::env(SPARE_REG_UNIT))"
}
set bridge_x [expr {$sum_x / $count}]
set bridge_y [expr {$sum_y / $count}]
set reg_point ""
set nearest 1e30
foreach point $points {
  set distance [expr {abs([lindex $point 0] - $bridge_x) + abs([lindex $point 1] - $bridge_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set reg_point $point
  }
}

# Place the groups
# A group's cells stand side by side in the row under its point, centred on it. Legalization moves them by little,
# since a group is about 5 um wide. Gates, the tie and its net are kept from every later repair, while the flop
# stays free for the clock tree builder. The flop's scan input is left for the chains.
set core_clock [[$block findBTerm $::env(SPARE_CORE_CLOCK)] getNet]
set reg_clock [[$block findBTerm $::env(SPARE_REG_CLOCK)] getNet]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set masters {}
foreach name $::env(SPARE_GATES) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  lappend masters $master
}
set report [open $::env(STAGE_DIR)/spares.csv w]
puts $report "group,kind,point_x,point_y,clock,cells"
set group 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point x y kind
  set prefix [format "spare_%02d" $group]
  set clock [expr {$point eq $reg_point ? $reg_clock : $core_clock}]

  # Make the cells and their tie
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set counts [dict create]
  foreach master $masters {
    regexp {^([A-Z]+[0-9]*)x} [$master getName] -> function
    set function [string tolower $function]
    dict incr counts $function
    set gate [odb::dbInst_create $block $master ${prefix}_${function}_[dict get $counts $function]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $gate
  }
  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm CLK] connect $clock
  lappend cells $flop

  # Stand them in the row
  set row [row_at $x $y]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set left [expr {max([$row_box xMin], min([$row_box xMax] - $width, $x - $width / 2))}]
  set left [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site) * $site}]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $left [$row_box yMin]
    $cell setPlacementStatus PLACED
    incr left [[$cell getMaster] getWidth]
    if {[box_holds $fence_box $x $y]} {
      $fence_group addInst $cell
    }
  }
  foreach cell [lrange $cells 0 end-1] {
    $cell setDoNotTouch 1
  }
  $low setDoNotTouch 1
  puts $report [format "%d,%s,%.3f,%.3f,%s,%d" $group $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$clock getName] [llength $cells]]
  incr group
}
close $report
global_connect
puts [format "Spare groups: %d, %d cells, register clock group at %.1f %.1f um (bridge flops at %.1f %.1f um)" \
  $group [expr {$group * ([llength $masters] + 2)}] [expr {double([lindex $reg_point 0]) / $dbu}] \
  [expr {double([lindex $reg_point 1]) / $dbu}] [expr {$bridge_x / $dbu}] [expr {$bridge_y / $dbu}]]
