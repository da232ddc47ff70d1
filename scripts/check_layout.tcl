# Layout check of mcs_top

set_thread_count 4
source [file join [file dirname [info script]] verdict.tcl]

# Read the layout
set layout_def build/mcs/final/mcs_top.def
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  set layout_def $::env(LAYOUT_DEF)
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
puts "Layout: $layout_def"

# Count the standard cells by threshold voltage
# Only logic cells count, tie cells among them. Taps (CORE WELLTAP), fill and decap (CORE SPACER), antenna cells and
# macros (BLOCK) are left out by their LEF class, and spare cells by name.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL BLOCK}
set counts [dict create L 0 R 0 SL 0]
set skipped [dict create]
set unknown {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in $physical || [string match ENDCAP* $type]} {
    dict incr skipped $type
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown "[$inst getName] ([$master getName], $type)"
    continue
  }
  dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "Standard cells counted: $total (L [dict get $counts L], R [dict get $counts R], SL [dict get $counts SL]),\
  spare cells apart: $spares"
puts "Left out: [expr {[dict size $skipped] ? $skipped : "none"}]"
verdict cell_classes [expr {[llength $unknown] == 0 && $total > 0}] \
  "$total standard cells, [llength $unknown] instances of no known class or flavour[expr {[llength $unknown] ? ": [lrange $unknown 0 4]" : ""}]"

# SLVT share
set limit 35.0
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
verdict slvt_share [expr {$total > 0 && $share <= $limit}] \
  [format "%d SLVT of %d standard cells, %.2f%%, limit %.0f%%" [dict get $counts SL] $total $share $limit]

if {$failures > 0} {
  puts "check_layout: FAIL, $failures checks failed"
  exit 1
}
puts "check_layout: PASS"
