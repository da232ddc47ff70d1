# Release 1.6 ECO: die port valid in the cycle in which a core reset takes effect

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(BASE_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Find a cell or master of the base layout
proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the base layout"
  }
  return $inst
}

proc base_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Put a new cell into the fill nearest a point
# The layout is routed and filled, so a new cell takes the place of a run of fill cells in a row and every other
# cell stays where it is. The fill cells that it covers are removed, and the rest of the gap is filled again later.
set fill_masters $::env(FILL_CELLS)
set touched [dict create]
set added {}
set removed_cells {}
set removed_fill 0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc fill_runs {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set start ""
    set end ""
    set members {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst
      if {$start ne "" && $x0 == $end} {
        set end $x1
        lappend members $inst
        continue
      }
      if {$start ne ""} {
        lappend runs [list $y $start $end $members]
      }
      set start $x0
      set end $x1
      set members [list $inst]
    }
    if {$start ne ""} {
      lappend runs [list $y $start $end $members]
    }
  }
  return $runs
}

proc place_in_fill {master name x y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  set best_distance ""
  foreach run [fill_runs] {
    lassign $run row_y start end members
    if {$end - $start < $width} {
      continue
    }
    set left [expr {max($start, min($x - $width / 2, $end - $width))}]
    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row_y $left $members]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no run of fill wide enough for $name"
  }
  lassign $best row_y left members

  # Align to the fill's sites and take the row's orientation
  set site [[lindex $members 0] getBBox]
  set pitch [[[lindex $members 0] getMaster] getWidth]
  foreach member $members {
    set pitch [expr {min($pitch, [[$member getMaster] getWidth])}]
  }
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set left [expr {[$site xMin] + (($left - [$site xMin]) / $site_width) * $site_width}]
  set orient [[lindex $members 0] getOrient]
  foreach member $members {
    set box [$member getBBox]
    if {[$box xMax] > $left && [$box xMin] < $left + $width} {
      odb::dbInst_destroy $member
      incr ::removed_fill
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  puts [format "Placed %s (%s) at (%s, %s) um, %s um from its aim" $name [$master getName] [microns $left] \
    [microns $row_y] [microns $best_distance]]
  return $inst
}

# Make a new cell with its output on a new net
proc new_gate {master name pins x y} {
  set inst [place_in_fill $master $name $x $y]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm Y] connect $net
  touch $net
  return $net
}

# Signals of the base
# Every flop has only QN, so the synchronized core reset is taken as the asserted level from its register's QN, and
# each port valid register gives its valid inverted.
set reset_register [base_inst {u_core_reset.rst_n$_DFF_P_}]
set reset_asserted [[$reset_register findITerm QN] getNet]
lassign [centre $reset_register] reset_x reset_y
puts "Core reset register [$reset_register getName] at ([microns $reset_x], [microns $reset_y]) um"

# Drive the reset branch from beside its register
# The register's own net keeps its loads. One buffer beside it takes the new branches, so that their wire does not
# slow the reset's existing paths.
set gate_master [base_master $::env(RESET_ECO_GATE)]
set repeater_master [base_master $::env(RESET_ECO_REPEATER)]
set spacing [expr {$::env(RESET_ECO_SPACING) * $dbu}]
set root [new_gate $repeater_master eco_reset_root [list A $reset_asserted] $reset_x $reset_y]

# Gate each die's valid with the reset
# The port buffer takes NOR(~port_valid, reset asserted), which is port_valid & rst_n. The reset reaches the gate by
# repeaters spaced along the line from the root, since the port must see it within the output budget.
foreach die {0 1 2 3} {
  set port [$block findBTerm die${die}_valid]
  set port_net [$port getNet]
  set port_buffer [[driver_of $port_net] getInst]
  if {![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    error "die${die}_valid is not driven by a port buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set valid_net [$buffer_input getNet]
  set valid_register [base_inst "g_die\[$die\].u_die_queue.port_valid\$_DFF_P_"]
  set valid_inverted [[$valid_register findITerm QN] getNet]
  lassign [centre $port_buffer] target_x target_y
  puts "die${die}_valid: port buffer [$port_buffer getName] at ([microns $target_x], [microns $target_y]) um,\
    valid register at ([microns [lindex [centre $valid_register] 0]], [microns [lindex [centre $valid_register] 1]]) um"

  # Repeat the reset towards the gate
  set distance [expr {abs($target_x - $reset_x) + abs($target_y - $reset_y)}]
  set repeaters [expr {int(ceil(double($distance) / $spacing)) - 1}]
  set reset_net $root
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$reset_x + ($target_x - $reset_x) * $index / ($repeaters + 1)}]
    set y [expr {$reset_y + ($target_y - $reset_y) * $index / ($repeaters + 1)}]
    set reset_net [new_gate $repeater_master eco_reset_die${die}_$index [list A $reset_net] $x $y]
  }
  puts "die${die}_valid: [microns $distance] um from the reset register, $repeaters repeaters"

  # Put the gate between the valid register and the port buffer
  set gated [new_gate $gate_master eco_reset_die${die}_valid [list A $valid_inverted B $reset_net] \
    $target_x $target_y]
  $buffer_input disconnect
  $buffer_input connect $gated
  touch $valid_net

  # Remove the valid inverter if the port buffer was its only load
  set inverter [[driver_of $valid_net] getInst]
  if {[llength [$valid_net getITerms]] == 1 && [regexp {^INV} [[$inverter getMaster] getName]]} {
    puts "die${die}_valid: inverter [$inverter getName] has no load left, removed"
    lappend removed_cells [$inverter getName]
    odb::dbInst_destroy $inverter
    dict unset touched [$valid_net getName]
    odb::dbNet_destroy $valid_net
  }
}

# Fill the gaps again and join the new cells to the supplies
filler_placement $fill_masters
global_connect
check_placement -verbose
puts "New cells: [llength $added], cells removed: [llength $removed_cells], fill cells removed: $removed_fill"

# List the changed cells and route the touched nets again, every other wire held
set list_file [open $::env(STAGE_DIR)/added_cells.txt w]
foreach inst $added {
  puts $list_file [$inst getName]
}
close $list_file
set list_file [open $::env(STAGE_DIR)/removed_cells.txt w]
foreach name $removed_cells {
  puts $list_file $name
}
close $list_file
source [file join [file dirname [info script]] route_touched.tcl]
route_touched $touched

# Time the new paths on extracted wires
extract_with_couplings $rules
set report $::env(STAGE_DIR)/eco_paths.rpt
file delete $report
foreach corner {slow fast} {
  foreach die {0 1 2 3} {
    report_checks -corner $corner -path_delay max -to [get_ports die${die}_valid] -digits 1 >> $report
    report_checks -corner $corner -path_delay min -to [get_ports die${die}_valid] -digits 1 >> $report
    set setup [get_property [find_timing_paths -corner $corner -path_delay max -to [get_ports die${die}_valid]] slack]
    set hold [get_property [find_timing_paths -corner $corner -path_delay min -to [get_ports die${die}_valid]] slack]
    puts [format "die%d_valid %s: setup %.1f ps, hold %.1f ps" $die $corner $setup $hold]
  }
}
report_stage_timing eco

# Write the final views
set base $::env(STAGE_DIR)/$::env(TOP)
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pwr.v
write_spef $base.spef
