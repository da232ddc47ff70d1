# Spare cell check of mcs_top

source [file join [file dirname [info script]] verdict.tcl]

# Read the flow settings
# SETTINGS_FILE may name several files, such as the base's and a grade's, and a later file's setting wins.
set settings {}
foreach settings_file $::env(SETTINGS_FILE) {
  set handle [open $settings_file]
  set text [regsub -all {\\\n} [read $handle] " "]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$::env(SETTINGS_FILE) does not set $name"
  }
  return [dict get $::settings $name]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "Layout: $::env(CHECK_DB)"

# Cells put to use by an ECO
# Such cells leave the spare pool, so the tie, mix and open-output checks skip them.
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set handle [open $::env(USED_SPARES)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(spare_[^,\s]+)} $line -> name]} {
      lappend used $name
    }
  }
  close $handle
  puts "Spare cells in use: [llength $used] ($::env(USED_SPARES))"
}

# Collect the groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups [scan $group %d] $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc group_centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [centre $cell] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc in_box {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc on_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Find the points that need a group
# Grid points on free rows, each channel between banks without one, and the retire fence without one.
set pitch [expr {[setting SPARE_PITCH] * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $grid_rows)}]
    if {[on_row $x $y]} {
      lappend points [list $x $y grid]
    }
  }
}
lassign [setting SPARE_CHANNEL_WIDTH] channel_min channel_max
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [setting SPARE_CHANNEL_MACRO]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
for {set index 1} {$index < [llength $banks]} {incr index} {
  lassign [lindex $banks [expr {$index - 1}]] wx0 wy0 wx1 wy1
  lassign [lindex $banks $index] ex0 ey0 ex1 ey1
  set gap [expr {double($ex0 - $wx1) / $dbu}]
  if {$gap < $channel_min || $gap > $channel_max} {
    continue
  }
  set channel [list $wx1 [expr {max($wy0, $ey0)}] $ex0 [expr {min($wy1, $ey1)}]]
  set taken 0
  foreach point $points {
    if {[in_box $channel [lindex $point 0] [lindex $point 1]]} {
      set taken 1
    }
  }
  if {!$taken} {
    lassign $channel x0 y0 x1 y1
    lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] channel]
  }
}
set fence [$block findRegion [setting SPARE_FENCE]]
if {$fence eq "NULL"} {
  error "no region [setting SPARE_FENCE]"
}
set boundary [lindex [$fence getBoundaries] 0]
set fence_box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
set taken 0
foreach point $points {
  if {[in_box $fence_box [lindex $point 0] [lindex $point 1]]} {
    set taken 1
  }
}
if {!$taken} {
  lassign $fence_box x0 y0 x1 y1
  lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] fence]
}

# Match each point with the group nearest to it
# A group's centre may lie a quarter of the pitch from its point, since legalization and the flop's resizing move
# its cells a little.
set reach [expr {$pitch / 4.0}]
set missing {}
set matched [dict create]
foreach point $points {
  lassign $point x y kind
  set best ""
  set best_distance 1e30
  dict for {group cells} $groups {
    lassign [group_centre $cells] gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach || [dict exists $matched $best]} {
    lappend missing [format "%s point (%.1f, %.1f)" $kind [expr {$x / $dbu}] [expr {$y / $dbu}]]
  } else {
    dict set matched $best $point
  }
}
set strays {}
dict for {group cells} $groups {
  if {![dict exists $matched $group]} {
    lappend strays $group
  }
}
set cell_count 0
dict for {group cells} $groups {
  incr cell_count [llength $cells]
}
verdict spare_grid [expr {[llength $missing] == 0 && [llength $strays] == 0 && [llength $points] > 0}] \
  "[llength $points] points, [dict size $groups] groups of $cell_count cells,\
  [llength $missing] points without a group[expr {[llength $missing] ? " ([lrange $missing 0 3])" : ""}],\
  [llength $strays] groups off the grid[expr {[llength $strays] ? " ($strays)" : ""}]"

# Hold each group to its mix
proc function_of {master} {
  if {[regexp {^([A-Z]+[0-9]*)x} $master -> function]} {
    return $function
  }
  return $master
}
set wanted [dict create TIELO 1 SDFH 1]
foreach master [setting SPARE_GATES] {
  dict incr wanted [function_of $master]
}
set wanted_mix [lsort [dict keys $wanted]]
set wrong_mix {}
dict for {group cells} $groups {
  set found [dict create]
  foreach cell $cells {
    dict incr found [function_of [[$cell getMaster] getName]]
  }
  foreach function [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
    set need [expr {[dict exists $wanted $function] ? [dict get $wanted $function] : 0}]
    set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
    if {$need != $have} {
      lappend wrong_mix [format "group %02d has %d %s, wants %d" $group $have $function $need]
    }
  }
}
verdict spare_mix [expr {[llength $wrong_mix] == 0}] \
  "[dict size $groups] groups of [join [lmap f $wanted_mix {format "%d %s" [dict get $wanted $f] $f}] ", "],\
  [llength $wrong_mix] differ[expr {[llength $wrong_mix] ? ": [lrange $wrong_mix 0 3]" : ""}]"

# Tie every gate input and the flop's data input, and leave the outputs open
proc driven_by_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}
set untied {}
set driving {}
dict for {group cells} $groups {
  foreach cell $cells {
    if {[$cell getName] in $::used} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match SDF* $master]} {
        if {$pin eq "D" && ![driven_by_tie [$iterm getNet]]} {
          lappend untied "[$cell getName]/$pin"
        }
        continue
      }
      if {[$iterm isInputSignal] && ![driven_by_tie [$iterm getNet]]} {
        lappend untied "[$cell getName]/$pin"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend driving "[$cell getName]/$pin"
        }
      }
    }
  }
}
verdict spare_inputs [expr {[llength $untied] == 0 && [llength $driving] == 0}] \
  "[llength $untied] inputs not tied[expr {[llength $untied] ? " ([lrange $untied 0 3])" : ""}],\
  [llength $driving] gate outputs with loads[expr {[llength $driving] ? " ([lrange $driving 0 3])" : ""}],\
  [llength $used] cells in use skipped"

# Keep the gates and ties from repair, and leave the flops free for the clock tree
set loose {}
set held_flops {}
dict for {group cells} $groups {
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      if {[$cell isDoNotTouch]} {
        lappend held_flops [$cell getName]
      }
    } elseif {![$cell isDoNotTouch]} {
      lappend loose [$cell getName]
    }
  }
}
verdict spare_dont_touch [expr {[llength $loose] == 0 && [llength $held_flops] == 0}] \
  "[llength $loose] gates or ties without dont_touch[expr {[llength $loose] ? " ([lrange $loose 0 3])" : ""}],\
  [llength $held_flops] flops with it[expr {[llength $held_flops] ? " ($held_flops)" : ""}]"

# Find the clock port behind a clock pin, through the tree's buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Give each flop the ungated clock beside it
# The group nearest the centre of the register bridge's flops takes the register clock, every other the core clock.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match [setting SPARE_REG_UNIT] [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set reg_group ""
if {$count > 0} {
  set nearest 1e30
  dict for {group cells} $groups {
    lassign [group_centre $cells] x y
    set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    if {$distance < $nearest} {
      set nearest $distance
      set reg_group $group
    }
  }
}
set wrong_clocks {}
set flops [dict create]
dict for {group cells} $groups {
  foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]]} {
      dict set flops $group $cell
    }
  }
  if {![dict exists $flops $group]} {
    continue
  }
  set clock [clock_port [[[dict get $flops $group] findITerm CLK] getNet]]
  set want [expr {$group eq $reg_group ? [setting SPARE_REG_CLOCK] : [setting SPARE_CORE_CLOCK]}]
  lassign [group_centre $cells] x y
  set kind [expr {[dict exists $matched $group] ? [lindex [dict get $matched $group] 2] : "off grid"}]
  puts [format "Group %02d at (%.1f, %.1f) um, %s, clock %s" $group [expr {$x / $dbu}] [expr {$y / $dbu}] $kind \
    [expr {$clock eq "" ? "none" : $clock}]]
  if {$clock ne $want} {
    lappend wrong_clocks [format "group %02d on '%s', wants %s" $group $clock $want]
  }
}
verdict spare_clocks [expr {[llength $wrong_clocks] == 0 && $reg_group ne ""}] \
  "[dict size $flops] flops, group [expr {$reg_group eq "" ? "none" : $reg_group}] beside the register bridge on\
  [setting SPARE_REG_CLOCK], [llength $wrong_clocks] on another clock[expr {[llength $wrong_clocks] ? ": [lrange $wrong_clocks 0 3]" : ""}]"

# Follow a scan output through buffers and inverters to what it reaches
proc scan_reach {net} {
  set reached {}
  set seen [dict create]
  set queue [list $net]
  for {set level 0} {$level < 32 && [llength $queue] > 0} {incr level} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        lappend reached "port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master] && ![string match spare_* [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set queue $next
  }
  return $reached
}

# Put every flop at the end of a chain of its own clock
# From a spare flop the chain may pass only other spare flops before its scan output, which must be one of a chain
# of the flop's clock: chains below SCAN_CORE_CHAINS shift on the core clock, the last on the register clock. A flop
# in use may also feed the spare gates in use.
set core_chains [setting SCAN_CORE_CHAINS]
set off_end {}
set ends 0
dict for {group flop} $flops {
  set want [expr {$group eq $reg_group ? "reg" : "core"}]
  set current $flop
  set fault ""
  for {set step 0} {$step < [dict size $flops] + 1} {incr step} {
    set reached {}
    foreach item [scan_reach [[$current findITerm QN] getNet]] {
      if {![regexp {^(spare_[0-9]+_\S+)/} $item -> name] || $name ni $used || [$current getName] ni $used} {
        lappend reached $item
      }
    }
    set next ""
    set port ""
    foreach item $reached {
      if {[regexp {^port (scan_out\[([0-9]+)\])$} $item -> name index]} {
        set port $index
      } elseif {[regexp {^(spare_[0-9]+_\S+)/SI$} $item -> name]} {
        set next [$block findInst $name]
      } else {
        set fault "[$flop getName]: [$current getName] feeds $item"
      }
    }
    if {$fault ne "" || [llength $reached] != 1} {
      if {$fault eq ""} {
        set fault "[$flop getName]: [$current getName] reaches [expr {[llength $reached] ? [join $reached ", "] : "nothing"}]"
      }
      break
    }
    if {$port ne ""} {
      set chain_clock [expr {$port < $core_chains ? "core" : "reg"}]
      if {$chain_clock ne $want} {
        set fault "[$flop getName] ends chain $port, a $chain_clock clock chain"
      }
      break
    }
    set current $next
  }
  if {$fault eq "" && $port eq ""} {
    set fault "[$flop getName] reaches no scan output"
  }
  set scan_enable [[$flop findITerm SE] getNet]
  if {$fault eq "" && ($scan_enable eq "NULL" || [clock_port $scan_enable] ne [setting SCAN_ENABLE_PORT])} {
    set fault "[$flop getName] shift enable is not driven from [setting SCAN_ENABLE_PORT]"
  }
  if {$fault ne ""} {
    lappend off_end $fault
  } else {
    incr ends
  }
}
verdict spare_chain_ends [expr {[llength $off_end] == 0 && $ends > 0}] \
  "$ends of [dict size $flops] flops at the end of a chain of their clock,\
  [llength $off_end] not[expr {[llength $off_end] ? ": [lrange $off_end 0 3]" : ""}]"

if {$failures > 0} {
  puts "check_spares: FAIL, $failures checks failed"
  exit 1
}
puts "check_spares: PASS"
