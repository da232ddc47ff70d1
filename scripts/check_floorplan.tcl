# Floorplan and scan check of mcs_top

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the flow settings
set settings {}
set handle [open $::env(SETTINGS_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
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

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
