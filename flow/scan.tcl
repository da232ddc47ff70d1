# Scan flop swap of mcs_top

source $::env(FLOW_DIR)/load.tcl
load_stage $::env(PREVIOUS_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  error "port $::env(SCAN_ENABLE_PORT) has no net"
}

# Collect the plain flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "Plain flops: [llength $flops]"

# Swap each flop for the scan flop of the same drive and flavour
# SDFH has more pins than DFFHQN, so the master can't be swapped in place: the flop is made anew under its own name,
# which keeps the register names that sign-off pairs with the RTL. The scan input is tied low until the chains are
# stitched, each flop by a tie cell of its own so that no net spans the block before placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$master eq "NULL"} {
    error "no scan flop SDFHx${drive}_ASAP7_75t_${flavour} for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  # Keep the flop and its tie in the flop's fence
  set scan_flop [odb::dbInst_create $block $master $name]
  set tie [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
    $group addInst $tie
  }
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set tie_net [odb::dbNet_create $block "scan_tie_net_$swapped"]
  [$tie findITerm L] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "Scan flops: $swapped swapped"

# Join the new cells to the supplies
global_connect

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain plain flops remain"
}

save_stage scan
