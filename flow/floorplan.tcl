# Floorplan of mcs_top

source $::env(FLOW_DIR)/load.tcl

# Read the synthesized netlist
read_physical_views
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design mcs_top
read_sdc $::env(SDC_FILE)
set_wire_values

# Measure the synthesized cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the outline
# The die is exactly 4:1 and the core sits one margin inside it on every side, so the die height solves
# ratio * h^2 - 2 * margin * (ratio + 1) * h + 4 * margin^2 - core_area = 0. The height is then rounded to whole rows.
set row_height 0.27
set margin $::env(CORE_MARGIN)
set ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set die_height [expr {round($die_height / $row_height) * $row_height}]
puts [format "Die height at %s%% utilization: %.3f um" $::env(CORE_UTILIZATION) $die_height]

# Hold the outline of the frozen RTL
# The height is fixed at RTL freeze, so later netlists change the utilization, not the outline.
if {$::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
}
set die_width [expr {$ratio * $die_height}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set desc_rams [macros_of fakeram7_64x256]
set banks [macros_of fakeram_256x64]
if {[llength $desc_rams] != 2 || [llength $banks] != 16} {
  error "expected 2 fakeram7_64x256 and 16 fakeram_256x64, found [llength $desc_rams] and [llength $banks]"
}

# Place a macro with its lower left corner at a point given in database units
# Positions are worked out in whole database units, so that macros meant to abut neither overlap nor leave a sliver,
# and are placed exactly. Every fakeram pin is centred 12 nm above a multiple of 48 nm from the macro's origin, like
# the M4 tracks from the die's origin, so a macro at a multiple of 48 nm in y has all its pins on track.
set pin_pitch 48
proc place_at {name x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$y % $::pin_pitch != 0} {
    error "$name at y $y is off the M4 track grid"
  }
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
}
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [$master getWidth] [$master getHeight]]
}
set core_llx_dbu [expr {round($core_llx * $dbu)}]
set core_lly_dbu [expr {round($core_lly * $dbu)}]
set core_urx_dbu [expr {round($core_urx * $dbu)}]
set core_ury_dbu [expr {round($core_ury * $dbu)}]
set centre_x [expr {$die_width / 2.0}]
set centre_dbu [expr {round($centre_x * $dbu)}]

# Place the descriptor buffer at the centre of the north edge
# Both macros keep R0 or its mirror, because their pins are on M4, which runs east-west. The west one keeps its pins
# on its west edge and the east one is mirrored, so that both pin edges face outward to channels. The macro of the
# low half of each beat goes west, nearer the low bits of desc_data. A channel between the buffer and the north edge
# carries wires from one side of the buffer to the other, which can cross the macros themselves only on M6.
set west_ram [lsearch -all -inline -glob $desc_rams $::env(DESC_BUFFER_WEST)]
if {[llength $west_ram] != 1} {
  error "DESC_BUFFER_WEST ($::env(DESC_BUFFER_WEST)) matches [llength $west_ram] of $desc_rams"
}
set west_ram [lindex $west_ram 0]
set east_ram [lindex [lsearch -all -inline -not -exact $desc_rams $west_ram] 0]
lassign [master_size $west_ram] ram_width ram_height
set ram_y [expr {(($core_ury_dbu - round($::env(DESC_TOP_CHANNEL) * $dbu) - $ram_height) / $pin_pitch) * $pin_pitch}]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
place_at $west_ram [expr {$centre_dbu - $ram_width - $spacing / 2}] $ram_y R0
place_at $east_ram [expr {$centre_dbu + $spacing - $spacing / 2}] $ram_y MY

# Place the die queue banks along the south edge
# Each die gets one slot of the south edge, die 0 westmost, with the middle of the edge left to the retire unit.
# A slot holds two mirrored pairs of banks, each pair facing a pin channel, and the pairs stand back to back. The
# macros' abstracts carry no abutment rule, so every macro keeps the macro spacing from its neighbours, inside a slot
# and across the slot boundaries.
lassign [master_size [lindex $banks 0]] bank_width bank_height
set retire_width [expr {round($::env(RETIRE_AREA_WIDTH) * $dbu)}]
set slot_width [expr {($core_urx_dbu - $core_llx_dbu - $retire_width) / 4}]
set channel [expr {($slot_width - 4 * $bank_width - 2 * $spacing) / 2}]
puts [format "Bank slot %.3f um, pin channels %.3f um" [expr {double($slot_width) / $dbu}] \
  [expr {double($channel) / $dbu}]]
if {$channel < 3 * $dbu} {
  error [format "pin channels of %.3f um are too narrow for the banks' pins" [expr {double($channel) / $dbu}]]
}
set slot_starts {}
for {set die 0} {$die < 4} {incr die} {
  set start [expr {$core_llx_dbu + $die * $slot_width}]
  if {$die >= 2} {
    set start [expr {$core_urx_dbu - (4 - $die) * $slot_width}]
  }
  lappend slot_starts $start
}
set offsets [list 0 [expr {$bank_width + $channel}] [expr {2 * $bank_width + $channel + $spacing}] \
  [expr {3 * $bank_width + 2 * $channel + $spacing}]]
set orientations {MY R0 MY R0}
set bank_y [expr {(($core_lly_dbu + $pin_pitch - 1) / $pin_pitch) * $pin_pitch}]

# Take the banks in name order, four to a die queue
# The four names of a queue share a prefix, such as its instance path, that no other bank has.
for {set die 0} {$die < 4} {incr die} {
  set group [lrange $banks [expr {4 * $die}] [expr {4 * $die + 3}]]
  set prefix [lindex $group 0]
  foreach name $group {
    while {[string first $prefix $name] != 0} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  foreach name $banks {
    if {$name ni $group && [string first $prefix $name] == 0} {
      error "banks of die $die share no prefix of their own: $group"
    }
  }
  puts "Die $die banks: $group"
  for {set bank 0} {$bank < 4} {incr bank} {
    place_at [lindex $group $bank] [expr {[lindex $slot_starts $die] + [lindex $offsets $bank]}] $bank_y \
      [lindex $orientations $bank]
  }
}

# Fix the macros and keep cells out of a halo around each
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name [concat $desc_rams $banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] [expr {round($halo_x * $dbu)}] \
    [expr {round($halo_y * $dbu)}]
  set box [$inst getBBox]
  set x0 [expr {max($core_llx, double([$box xMin]) / $dbu - $halo_x)}]
  set y0 [expr {max($core_lly, double([$box yMin]) / $dbu - $halo_y)}]
  set x1 [expr {min($core_urx, double([$box xMax]) / $dbu + $halo_x)}]
  set y1 [expr {min($core_ury, double([$box yMax]) / $dbu + $halo_y)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
  puts [format "Macro %s %s at %.3f %.3f" $name [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}]]
}

# Find a unit's cells: its registers by name, and the logic whose every load lies in the unit
proc unit_cells {patterns depth} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set added {}
    foreach inst [dict values $cells] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set candidate [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $cells [$candidate getName]] \
            || [dict exists $added [$candidate getName]] || [[$candidate getMaster] isBlock] \
            || [[$candidate getMaster] isSequential]} {
            continue
          }
          set inside 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set inside 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $cells [[$load getInst] getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set added [$candidate getName] $candidate
          }
        }
      }
    }
    if {[dict size $added] == 0} {
      break
    }
    set cells [dict merge $cells $added]
  }
  return $cells
}

# Fence a unit's cells into boxes given in database units
proc fence_unit {name cells boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box llx lly urx ury
    odb::dbBox_create $region $llx $lly $urx $ury
    set box_area [expr {$box_area + double($urx - $llx) * ($ury - $lly) / $dbu / $dbu}]
    puts [format "Fence %s box %.3f %.3f %.3f %.3f" $name [expr {double($llx) / $dbu}] [expr {double($lly) / $dbu}] \
      [expr {double($urx) / $dbu}] [expr {double($ury) / $dbu}]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $cells] {
    $group addInst $inst
  }
  set area [cells_area $cells]
  puts [format "Fence %s: %d cells, %.1f um2 in %.1f um2 (%.0f%% full)" $name [dict size $cells] $area $box_area \
    [expr {100.0 * $area / $box_area}]]
}

proc cells_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [dict values $cells] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Hold the retire unit in the middle of the south edge
# Its registers serve all four die queues, and the placer would else draw them toward the register block. The fence
# sits on the south edge, sized for the unit's cells at the fence density.
set retire [unit_cells $::env(RETIRE_INSTANCES) $::env(FENCE_DEPTH)]
set fence_width [expr {round($::env(RETIRE_FENCE_WIDTH) * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set fence_height [expr {int(ceil([cells_area $retire] / $::env(FENCE_DENSITY) / $::env(RETIRE_FENCE_WIDTH) \
  / $row_height)) * $row_dbu}]
set fence_llx [expr {$core_llx_dbu + 2 * $slot_width + ($retire_width - $fence_width) / 2}]
fence_unit retire $retire [list [list $fence_llx $core_lly_dbu [expr {$fence_llx + $fence_width}] \
  [expr {$core_lly_dbu + $fence_height}]]]

# Keep a channel beside the descriptor buffer's pin edges
# Each macro has over 500 pins on its outer edge, and the wires that join them to the logic turn there and around
# the buffer's lower corners. A soft blockage along each pin edge and under its corner keeps the placer's cells out,
# and leaves the tracks to those wires, while repair buffers may still go in.
set band [expr {round($::env(DESC_EDGE_BAND) * $dbu)}]
set west_edge [expr {$centre_dbu - $spacing / 2 - $ram_width - round($halo_x * $dbu)}]
set east_edge [expr {$centre_dbu + $spacing - $spacing / 2 + $ram_width + round($halo_x * $dbu)}]
set band_lly [expr {$ram_y - round($halo_y * $dbu) - $band}]
foreach {x0 x1} [list [expr {$west_edge - $band}] [expr {$west_edge + $band}] [expr {$east_edge - $band}] \
  [expr {$east_edge + $band}]] {
  create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double($band_lly) / $dbu}] \
    [expr {double($x1) / $dbu}] $core_ury] -soft
}

# Place pins evenly along a stretch of one edge, in the order given
proc spread_pins {pins edge start end} {
  global die_width die_height
  set step [expr {($end - $start) / max(1, [llength $pins] - 1)}]
  set position $start
  foreach pin $pins {
    switch $edge {
      north { place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -location [list $position $die_height] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -location [list $position 0] -force_to_die_boundary }
      west { place_pin -pin_name $pin -layer $::env(IO_PLACER_H) -location [list 0 $position] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# Place the core clock and reset at the north centre
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list $centre_x $die_height] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $::env(IO_PLACER_V) -location [list [expr {$centre_x + 1.0}] $die_height] \
  -force_to_die_boundary

# Spread the descriptor stream along the north edge in bit order, the low half west of the buffer
# No pin stands over the buffer macros, since the skid registers behind the pins can't sit under them. The stream's
# control pins end the low half, at the buffer's west edge.
set desc_span $::env(DESC_PIN_SPAN)
set buffer_west [expr {double($centre_dbu - $spacing / 2 - $ram_width) / $dbu - $halo_x}]
set buffer_east [expr {double($centre_dbu + $spacing - $spacing / 2 + $ram_width) / $dbu + $halo_x}]
spread_pins [concat [bus desc_data 256] desc_valid desc_kind\[0\] desc_kind\[1\]] north \
  [expr {$centre_x - $desc_span}] $buffer_west
spread_pins [concat desc_ready [lrange [bus desc_data 512] 256 end]] north $buffer_east \
  [expr {$centre_x + $desc_span}]

# Put each die port on the south edge above its own banks
for {set die 0} {$die < 4} {incr die} {
  set start [expr {double([lindex $slot_starts $die]) / $dbu}]
  spread_pins [concat die${die}_valid die${die}_ready [bus die${die}_data 64]] south \
    [expr {$start + 1.0}] [expr {$start + double($slot_width) / $dbu - 1.0}]
}

# Put the register and test pins on the west edge, clear of the westmost banks
set west_pins [concat scan_en [bus scan_in 16] [bus scan_out 16] rst_reg_n clk_reg reg_req reg_write reg_ack \
  [bus reg_addr 16] [bus reg_wdata 32] [bus reg_rdata 32]]
spread_pins $west_pins west [expr {$core_lly + double($bank_height) / $dbu + 2.0}] [expr {$die_height - 2.0}]

# Report the outline
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "pin_channel_um %.3f" [expr {double($channel) / $dbu}]]
close $report
puts [format "Utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage floorplan
