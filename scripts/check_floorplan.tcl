# Floorplan and scan check of mcs_top

source [file join [file dirname [info script]] verdict.tcl]

# Read the flow settings
# SETTINGS_FILE may name several files, such as the base's and a grade's, and a later file's setting wins.
set settings {}
foreach settings_file $::env(SETTINGS_FILE) {
  set handle [open $settings_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$::env(SETTINGS_FILE) does not set $name"
  }
  return [dict get $::settings $name]
}
puts "Settings: $::env(SETTINGS_FILE)"

# Read the placed design and the floorplan
set lefs [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Placed design: $::env(PLACED_DEF)"

set floorplan_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $floorplan_db $lef
}
odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)
set floorplan [[$floorplan_db getChip] getBlock]
puts "Floorplan: $::env(FLOORPLAN_DEF)"

# Routing layers
set top_layer [setting MAX_ROUTING_LAYER]
verdict routing_layer_setting [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER is $top_layer, signals must stay on M7 and below"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict signal_pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M7"

# Check the wires of a routed layout
# Every net that is not a supply is checked, clock nets included, on its routed wires, its vias and any special
# wiring that it has.
set routed_def [expr {[info exists ::env(ROUTED_DEF)] ? [string trim $::env(ROUTED_DEF)] : ""}]
set skipped_parts {}
if {$routed_def eq ""} {
  puts "SKIP routed_layers: no routed DEF given (ROUTED_DEF is empty), wires above M7 are not checked"
  lappend skipped_parts routed_layers
} else {
  set routed_db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $routed_db $lef
  }
  if {![file readable $routed_def]} {
    error "routed DEF $routed_def can't be read"
  }
  odb::read_def [$routed_db getTech] $routed_def
  set routed [[$routed_db getChip] getBlock]
  puts "Routed design: $routed_def"
  if {[$routed getName] ne [$block getName]} {
    error "routed DEF holds [$routed getName], not [$block getName]"
  }
  set top_level [[[$routed_db getTech] findLayer M7] getRoutingLevel]
  set wired 0
  set high_nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$routed getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired
      $decoder begin $wire
      for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
          lappend layers [[$decoder getVia] getTopLayer]
        }
        lappend layers [$decoder getLayer]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend layers [$via getTopLayer]
        } else {
          lappend layers [$box getTechLayer]
        }
      }
    }
    set highest ""
    set highest_level 0
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
        set highest_level [$layer getRoutingLevel]
        set highest [$layer getName]
      }
    }
    if {$highest_level > $top_level} {
      lappend high_nets "[$net getName] ([$net getSigType], $highest)"
    }
  }
  if {$wired == 0} {
    error "routed DEF $routed_def has no routed signal nets"
  }
  verdict routed_layers [expr {[llength $high_nets] == 0}] \
    "$wired routed signal and clock nets, [llength $high_nets] with wires or vias above M7[expr {[llength $high_nets] ? ": [lrange $high_nets 0 4]" : ""}]"
}

# Utilization at the floorplan
set target [setting CORE_UTILIZATION]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.2f%% of the core at the floorplan, target %s%% within 1 point" $utilization $target]

# Outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 4.0) <= 0.04}] [format "die %.3f x %.3f um, %.3f:1" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]

# Pin sides
proc pin_edge {bterm die} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}
set wrong {}
set die_spans {}
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(desc_|clk_core$|rst_core_n$)} $name]} {
    set side north
  } elseif {[regexp {^die([0-3])_} $name -> die_index]} {
    set side south
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $die_spans $die_index]} {
          lassign [dict get $die_spans $die_index] low high
          dict set die_spans $die_index [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        } else {
          dict set die_spans $die_index [list $x $x]
        }
      }
    }
  } elseif {[regexp {^(reg_|clk_reg$|rst_reg_n$|scan_)} $name]} {
    set side west
  } else {
    set side unknown
  }
  set edges [pin_edge $bterm $die]
  if {$edges ne [list $side]} {
    lappend wrong "$name on {$edges}, wanted $side"
  }
  if {$name eq "clk_core"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] pins off their edge[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
verdict clock_pin [expr {$clock_x ne "" && abs($clock_x - $centre_x) <= 3.0 * $dbu}] \
  [expr {$clock_x eq "" ? "clk_core has no pin" : [format "clk_core %.2f um from the north centre" \
    [expr {abs($clock_x - $centre_x) / $dbu}]]}]
set ordered [expr {[dict size $die_spans] == 4}]
for {set index 0} {$ordered && $index < 3} {incr index} {
  if {[lindex [dict get $die_spans $index] 1] >= [lindex [dict get $die_spans [expr {$index + 1}]] 0]} {
    set ordered 0
  }
}
verdict die_port_order $ordered "die ports found for [dict size $die_spans] dies, die 0 to die 3 from west to east"

# Macros
set core [$block getCoreArea]
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 18}] "[llength $macros] macros, 18 expected"
set rotated {}
set outside {}
set no_halo {}
set open_keepout {}
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend rotated "$name [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y || [$halo xMax] < $halo_x || [$halo yMax] < $halo_y} {
    lappend no_halo $name
  }
  set keepout [list [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]]
  lappend keepouts $keepout
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1] \
        && [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_keepout $name
  }
}
verdict macro_orientation [expr {[llength $rotated] == 0}] "[llength $rotated] macros turned by 90 degrees $rotated"
verdict macros_in_core [expr {[llength $outside] == 0}] "[llength $outside] macros outside the core $outside"
verdict macro_halos [expr {[llength $no_halo] == 0}] "[llength $no_halo] macros without a halo of [setting MACRO_PLACE_HALO] um"
verdict keepout_blockages [expr {[llength $open_keepout] == 0}] \
  "[llength $open_keepout] macros without a hard placement blockage over their halo"

# Keep every macro apart from its neighbours
# The macros' abstracts give no abutment rule, so no two macros may stand closer than the macro spacing.
set spacing [expr {round([setting MACRO_SPACING] * $dbu)}]
set close {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    if {$gap_x < $spacing && $gap_y < $spacing} {
      lappend close [format "%s and %s %.3f um apart" [[lindex $macros $first] getName] \
        [[lindex $macros $second] getName] [expr {double(max($gap_x, $gap_y)) / $dbu}]]
    }
  }
}
verdict macro_spacing [expr {[llength $close] == 0}] \
  "[llength $close] macro pairs closer than [setting MACRO_SPACING] um[expr {[llength $close] ? ": [lrange $close 0 2]" : ""}]"

# Keep cells out of the halos
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# Scan
# Trace each scan enable back through buffers and inverters to its port, and give the depth of buffering, or -1.
set scan_port [setting SCAN_ENABLE_PORT]
proc scan_depth {net} {
  set inverted 0
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::scan_port} {
        return [expr {$inverted ? -1 : $depth}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return -1
}
set plain {}
set unlinked {}
set flops 0
set deepest 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $master] || [regexp {^ICG} $master]} {
    if {[regexp {^SDF} $master]} {
      incr flops
    }
    set enable [$inst findITerm SE]
    set depth [expr {$enable eq "NULL" ? -1 : [scan_depth [$enable getNet]]}]
    if {$depth < 0} {
      lappend unlinked [$inst getName]
    } else {
      set deepest [expr {max($deepest, $depth)}]
    }
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $flops > 0}] \
  "$flops scan flops, [llength $plain] plain flops[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
verdict scan_enable [expr {[llength $unlinked] == 0}] \
  "[llength $unlinked] scan flops or clock gates whose SE is not driven by $scan_port, deepest buffering $deepest[expr {[llength $unlinked] ? ": [lrange $unlinked 0 4]" : ""}]"

# Read the scan chain list
set chains_csv [file join [file dirname $::env(PLACED_DEF)] scan_chains.csv]
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chains_csv $::env(SCAN_CHAINS)
}
if {![file readable $chains_csv]} {
  error "scan chain list $chains_csv can't be read"
}
set handle [open $chains_csv]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
puts "Scan chains: $chains_csv"
if {[lindex $lines 0] ne "chain,position,instance,clock"} {
  error "$chains_csv starts with '[lindex $lines 0]', not the header chain,position,instance,clock"
}
set members [dict create]
set listed [dict create]
set doubled_positions {}
set row 1
foreach line [lrange $lines 1 end] {
  incr row
  set fields [split $line ,]
  lassign $fields chain position name clock
  if {[llength $fields] != 4 || ![string is integer -strict $chain] || ![string is integer -strict $position] || $name eq ""} {
    error "$chains_csv line $row can't be parsed: '$line'"
  }
  if {[dict exists $members $chain $position]} {
    lappend doubled_positions "$chain/$position"
  }
  dict set members $chain $position [list $name $clock]
  dict lappend listed $name "$chain/$position"
}

# Number the chains and their positions
set core_chains 15
set chain_count 16
set numbering {}
set expected_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend expected_chains $chain
}
if {[lsort -integer [dict keys $members]] ne $expected_chains} {
  lappend numbering "chains [lsort -integer [dict keys $members]]"
}
set orders [dict create]
dict for {chain positions} $members {
  set sorted [lsort -integer [dict keys $positions]]
  if {[lindex $sorted 0] != 0 || [lindex $sorted end] != [llength $sorted] - 1} {
    lappend numbering "chain $chain has positions [lindex $sorted 0] to [lindex $sorted end] for [llength $sorted] rows"
  }
  dict set orders $chain [lmap position $sorted {lindex [dict get $positions $position] 0}]
}
foreach entry $doubled_positions {
  lappend numbering "position $entry listed twice"
}
verdict scan_chain_count [expr {[llength $numbering] == 0}] \
  "[dict size $members] chains of $chain_count expected, [expr {[llength $lines] - 1}] rows[expr {[llength $numbering] ? ": [lrange $numbering 0 4]" : ""}]"

# Put every scan flop on exactly one chain
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set unchained {}
set doubled {}
set strangers {}
dict for {name inst} $scan_flops {
  if {![dict exists $listed $name]} {
    lappend unchained $name
  } elseif {[llength [dict get $listed $name]] > 1} {
    lappend doubled "$name at [dict get $listed $name]"
  }
}
foreach name [dict keys $listed] {
  if {![dict exists $scan_flops $name]} {
    lappend strangers $name
  }
}
set faults [concat $unchained $doubled $strangers]
verdict scan_chain_coverage [expr {[llength $faults] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops: [llength $unchained] on no chain, [llength $doubled] on more than one,\
  [llength $strangers] listed that are no scan flop of the layout[expr {[llength $faults] ? ": [lrange $faults 0 4]" : ""}]"

# Find the clock port behind a clock pin, through the tree's buffers and the clock gates
set clock_ports [dict create]
proc clock_port {net} {
  set first $net
  if {[dict exists $::clock_ports $first]} {
    return [dict get $::clock_ports $first]
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_ports $first $port
  return $port
}

# Keep each chain in its own clock domain
set wrong_clocks {}
dict for {chain positions} $members {
  set wanted [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
  dict for {position entry} $positions {
    lassign $entry name clock
    set found ""
    if {[dict exists $scan_flops $name]} {
      set found [clock_port [[[dict get $scan_flops $name] findITerm CLK] getNet]]
    }
    if {$clock ne $wanted || $found ne $wanted} {
      lappend wrong_clocks "$name (chain $chain, listed $clock, clocked from '$found')"
    }
  }
}
verdict scan_chain_clocks [expr {[llength $wrong_clocks] == 0}] \
  "chains 0 to [expr {$core_chains - 1}] on clk_core and chain $core_chains on clk_reg,\
  [llength $wrong_clocks] flops elsewhere[expr {[llength $wrong_clocks] ? ": [lrange $wrong_clocks 0 4]" : ""}]"

# Follow a net through buffers and inverters to the scan inputs and output ports that it reaches
proc scan_reach {net} {
  set inputs {}
  set ports {}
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
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend inputs [$inst getName]
          }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return [list $inputs $ports]
}

# Walk each chain from its scan input to its scan output
# Each link must reach the scan input of the next flop and nothing else of the scan path.
set broken {}
set links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_input eq "NULL" || ![dict exists $orders $chain]} {
    lappend broken "chain $chain has no scan_in port or no rows"
    continue
  }
  set order [dict get $orders $chain]
  set net [$scan_input getNet]
  set from "scan_in\[$chain\]"
  foreach name [concat $order [list ""]] {
    incr links
    lassign [scan_reach $net] inputs ports
    set wanted_inputs [expr {$name eq "" ? {} : [list $name]}]
    set wanted_ports [expr {$name eq "" ? [list "scan_out\[$chain\]"] : {}}]
    set ports [lsearch -all -inline $ports scan_out*]
    if {$inputs ne $wanted_inputs || $ports ne $wanted_ports} {
      set reached [concat $inputs $ports]
      lappend broken "chain $chain: $from reaches [expr {[llength $reached] ? [join $reached ", "] : "nothing"}],\
        wanted [join [concat $wanted_inputs $wanted_ports] ", "]"
    }
    if {$name eq "" || ![dict exists $scan_flops $name]} {
      break
    }
    set net [[[dict get $scan_flops $name] findITerm QN] getNet]
    set from $name
  }
}
verdict scan_chain_links [expr {[llength $broken] == 0}] \
  "$links links through buffers and inverters from scan_in to scan_out, [llength $broken] broken[expr {[llength $broken] ? ": [lrange $broken 0 2]" : ""}]"

# End no chain on a synchronizer's first stage
set bad_ends {}
dict for {chain order} $orders {
  if {[string match *first_stage* [lindex $order end]]} {
    lappend bad_ends "chain $chain ends on [lindex $order end]"
  }
}
verdict scan_chain_ends [expr {[llength $bad_ends] == 0}] \
  "[dict size $orders] chains, [llength $bad_ends] ending on a synchronizer's first stage[expr {[llength $bad_ends] ? ": $bad_ends" : ""}]"

set skip_note [expr {[llength $skipped_parts] ? ", skipped: $skipped_parts" : ""}]
if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed$skip_note"
  exit 1
}
puts "check_floorplan: PASS$skip_note"
