# Clock tree of mcs_top

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well before the flops, and hold repair would
# pay for it at every macro input. The pins are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[$net getName] ne "clk_core"} {
    error "macro [$inst getName] is clocked from [$net getName]"
  }
  $pin disconnect
  lappend macro_clocks $inst
}
puts "Macro clock pins taken off: [llength $macro_clocks]"

# Build the trunk, then the trees of the regions and the clock gates
# The sink slew aim is set at the slow corner, so that routed leaves stay within the typical-corner limit.
source $::env(FLOW_DIR)/clock_trunk.tcl
build_clock_trees $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW) $::env(CTS_CLUSTER_SIZE) \
  $::env(CTS_CLUSTER_DIAMETER) $::env(CTS_MAX_SINK_SLEW) $::env(CTS_NDR) $::clock_tree_nets

# Balance the groups, then buffer the copied gates' enables
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
balance_clock_groups $::env(CLOCK_BALANCE_ROUNDS) $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_DELAY_BUFFER) \
  $::env(CLOCK_DELAY_STEP)
estimate_parasitics -placement
repair_design

# Find the register tree's leaf nets outside the clock gates
proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 1
    }
    set net $input
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [$iterm getMTerm] ne "NULL"
              && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[behind_gate $net]} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $x $y $net]
}
puts "Leaf nets of the register tree outside clock gates: [llength $leaves]"

# Hang each macro on the register tree
# Each macro gets a clock buffer of its own beside its clock pin, driven from the branch above the nearest leaf
# buffer, so that it sits at the same depth as the register leaves without stretching a leaf net.
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set count 0
foreach inst $macro_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no leaf net for macro [$inst getName]"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set branch [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$count"]
  set net [odb::dbNet_create $block "macro_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {$pin_x <= ([$box xMin] + [$box xMax]) / 2 ? $pin_x - $offset : $pin_x + $offset}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Macro %s clocked by %s from %s" [$inst getName] [$buffer getName] [$branch getName]]
  incr count
}
global_connect
detailed_placement

# Time the tree
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(STAGE_DIR)/clock_latency.rpt

# Repair setup, then hold at both corners with the shift paths free
repair_setup_and_hold
estimate_parasitics -placement

report_clock_skew -digits 1
report_stage_timing cts
save_stage cts
