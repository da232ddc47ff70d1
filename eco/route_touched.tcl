# Routing of an ECO's touched nets

# Hold every other wire while the touched nets are routed
# The router rips up any wire in its way, also of nets that the ECO left alone. Each routed net that the ECO did
# not touch lends its wire's shapes to a special wire, which the router must keep as it stands, and takes its own
# wire back after routing.
proc hold_wires {touched} {
  set held [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special]
  }
  puts "Wires held: [dict size $held]"
  return $held
}

proc release_wires {held} {
  dict for {name entry} $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# Route the touched nets again, listing them in the stage folder
proc route_touched {touched} {
  set names [lsort [dict keys $touched]]
  set list_file [open $::env(STAGE_DIR)/touched_nets.txt w]
  foreach name $names {
    puts $list_file $name
  }
  close $list_file
  puts "Touched nets: [llength $names]"
  global_route -start_incremental
  foreach name $names {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held [hold_wires $touched]
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  release_wires $held
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
}
