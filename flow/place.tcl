# Placement of mcs_top

source $::env(FLOW_DIR)/load.tcl
load_stage $::env(PREVIOUS_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place globally for timing and routes
set placer_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placer_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placer_options -routability_driven
}
global_placement {*}$placer_options

# Keep the held limits beside the logic that computes them
# The rebase unit's held limits end the limit stage, the unit's deepest logic, and drive the plane sets and both
# lanes across the block with over 250 ps to spare. Placed by wire length, they follow those loads far from the limit
# logic. Each listed register, with the cells that feed it alone (its load enable), moves to the mean place of the
# cells that drive that cone's data inputs, then legalization and repair go on as for every cell. Nets with more
# loads than HELD_SOURCE_FANOUT are taken for enables, not data.
proc draw_to_sources {patterns max_fanout} {
  set moved 0
  set distance 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
        break
      }
    }
    if {!$listed || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set cone {}
    set sources {}
    set nets [list [[$inst findITerm D] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq "" || [$driver getName] eq [$inst getName] || $loads > $max_fanout} {
        continue
      }
      if {$loads == 1 && ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]] && [llength $cone] < 4} {
        lappend cone $driver
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      } else {
        lappend sources $driver
      }
    }
    if {[llength $sources] == 0} {
      continue
    }
    if {$::held_draw_to eq "launch"} {
      set target [launch_median $sources $inst]
      if {[llength $target] == 0} {
        continue
      }
      lassign $target x y
    } else {
      set sum_x 0.0
      set sum_y 0.0
      foreach source $sources {
        set box [$source getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [expr {round($sum_x / [llength $sources])}]
      set y [expr {round($sum_y / [llength $sources])}]
    }
    set from [$inst getLocation]
    set distance [expr {$distance + abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}]
    foreach cell [concat [list $inst] $cone] {
      $cell setLocation $x $y
      lappend ::held_cells $cell
    }
    incr moved
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "Held registers drawn to their sources: %d, by %.1f um on average" $moved \
    [expr {$moved > 0 ? $distance / $moved / $dbu : 0}]]
  if {$moved == 0} {
    error "no register matches HELD_REGISTERS ($patterns)"
  }
}
# Median place of the registers that launch a cone's paths
# The sources' drivers are followed back through logic of any fanout to the registers that start the stage, and the
# held register goes to the median of their places. The register itself is not counted.
proc launch_median {sources held} {
  set seen [dict create]
  set queue $sources
  set xs {}
  set ys {}
  while {[llength $queue] > 0 && [dict size $seen] < 20000} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$cell getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [$cell getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]] || [$master isBlock]} {
      if {$name ne [$held getName]} {
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      continue
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend queue [$driver getInst]
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# HELD_DRAW_TO picks the target: sources, the mean of the cone's drivers, or launch, the median of its launching
# registers.
set held_draw_to [expr {[info exists ::env(HELD_DRAW_TO)] ? $::env(HELD_DRAW_TO) : "sources"}]
set held_cells {}
draw_to_sources $::env(HELD_REGISTERS) $::env(HELD_SOURCE_FANOUT)

# Place the rest again around the held registers
# With HELD_PLACE_AGAIN set, the moved registers and their cones stay fixed while placement goes on from the present
# places, so that the logic of the stage that they end follows them.
if {[info exists ::env(HELD_PLACE_AGAIN)] && $::env(HELD_PLACE_AGAIN)} {
  foreach cell $held_cells {
    $cell setPlacementStatus FIRM
  }
  global_placement {*}$placer_options -incremental
  foreach cell $held_cells {
    $cell setPlacementStatus PLACED
  }
}

# Add the spare cells before the chains and the clock tree
source $::env(FLOW_DIR)/spares.tcl

# Stitch the scan chains by location
source $::env(FLOW_DIR)/stitch.tcl

# Buffer the ports
buffer_ports
estimate_parasitics -placement

# Repair slew, load and fanout
# Case analysis holds scan_en constant, and a constant net keeps all its loads in repair. Lift it for this step so
# that scan_en gets a buffer tree like any other net.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design
read_constraints
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins TIELOx1_ASAP7_75t_R/L] 0]

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup
# The first pass stops early while the worst ends miss by over a tenth of the period, so a second pass closes the
# ends within reach.
close_reachable_ends
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# Hold SLVT to its share, then repair again with LVT and RVT alone
# The SLVT cells that stay are kept as they are through the second repair, which would else resize them to LVT.
if {[limit_slvt $::env(SLVT_MAX_SHARE)] > 0} {
  set kept_slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
  set_dont_touch $kept_slvt
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  unset_dont_touch $kept_slvt
}
limit_slvt $::env(SLVT_MAX_SHARE)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at SS with derates and uncertainty
set report $::env(STAGE_DIR)/timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -format end -group_path_count 100 -sort_by_slack -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area

# Count cells by flavour, spares apart
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set flops 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr counts $flavour
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    incr flops
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

# Summarize the placed design and its worst paths
set summary [open $::env(STAGE_DIR)/place.rpt w]
puts $summary "cells $total"
foreach flavour {L R SL} {
  puts $summary [format "cells_%s %d (%.1f%%)" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts $summary "flops $flops"
puts $summary "spare_cells $spares"
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  lappend worst [list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
    [get_full_name [$path endpoint]]]
}
puts $summary "worst paths: slack_ps start end"
foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
  puts $summary [format "%.1f %s %s" {*}$path]
}
close $summary

save_stage place
