# Release 1.3 metal-only ECO: STATUS[1] and the ID revision

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(BASE_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a pin of the base netlist
proc base_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the base layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc base_net {name pin} {
  set net [[base_pin $name $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signals of the base
# Every flop has only QN, so the input stage's flag is taken inverted. The load enable and the word decodes are
# existing nets, found by their function over the address and handshake registers (eco/find_nets.py).
source $::env(BASE_NETS)
set has_draw_n [base_net {u_desc_input.has_draw$_DFFE_PP_} QN]
set status_flop [[base_pin {u_csr.read_data[1]$_DFF_P_} D] getInst]
set id_flop [[base_pin {u_csr.read_data[8]$_DFF_P_} D] getInst]

# Take the net of a function whose driver lies nearest to a cell
proc nearest_net {names inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the base layout"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no driven net among $names"
  }
  puts [format "Base net %s, driven %.1f um from %s" [$best getName] [expr {double($best_distance) / $::dbu}] \
    [$inst getName]]
  return $best
}

# Aim the gates at the read-data register
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string first {u_csr.read_data[} [string map {\\ {}} [$inst getName]]] == 0} {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set read_x [expr {$sum_x / $count}]
set read_y [expr {$sum_y / $count}]
puts [format "Read-data register: %d flops around (%.1f, %.1f) um" $count [expr {double($read_x) / $dbu}] \
  [expr {double($read_y) / $dbu}]]

# Collect the spare pool
# A spare is free while every input is on its group's tie net.
proc function_of {inst} {
  regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> function
  return $function
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set pool {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend pool $inst
  }
}
set used_file [open $::env(STAGE_DIR)/spares_used.csv w]
puts $used_file "cell,function,x_um,y_um,use"
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Take the free spare of a function nearest to a point
proc take_spare {function x y use} {
  set best ""
  set best_distance ""
  foreach inst $::pool {
    if {[function_of $inst] ne $function} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $function left"
  }
  set ::pool [lsearch -all -inline -not -exact $::pool $best]
  lassign [centre $best] cx cy
  puts $::used_file [format "%s,%s,%.3f,%.3f,%s" [$best getName] $function [expr {double($cx) / $::dbu}] \
    [expr {double($cy) / $::dbu}] $use]
  puts [format "Spare %s (%s) at (%.1f, %.1f) um: %s" [$best getName] $function [expr {double($cx) / $::dbu}] \
    [expr {double($cy) / $::dbu}] $use]
  return $best
}

# Move a pin to another net
# The spares' tie nets are dont_touch, so the hold is lifted for the move and put back.
proc rewire {iterm net} {
  set old [$iterm getNet]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$held} {
    $old setDoNotTouch 1
  }
  touch $old
  touch $net
}

# Make a gate of spares and name its output net
proc spare_gate {function pins output {x ""} {y ""}} {
  if {$x eq ""} {
    set x $::read_x
    set y $::read_y
  }
  return [wire_gate [take_spare $function $x $y $output] $pins $output]
}

proc wire_gate {gate pins output} {
  $gate setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on [$gate getName]"
    }
    rewire $iterm $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_$output]
  rewire [$gate findITerm Y] $net
  $gate setDoNotTouch 1
  return $net
}

# Repeat a far base net with a spare buffer beside its driver
# A long new branch on a weak driver slows the base's own paths through it, so the buffer takes the branch.
proc tap {net inst name} {
  lassign [centre $inst] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] dx dy
    }
  }
  if {abs($dx - $x) + abs($dy - $y) <= $::env(ECO_TAP_REACH) * $::dbu} {
    return $net
  }
  return [spare_gate BUF [list A $net] $name $dx $dy]
}

# Hold has_draw in the nearest core-clock spare flop
# The flop stays on its clock and its chain; only its D moves from the tie to the input stage's flag.
set flops {}
foreach inst $pool {
  if {[function_of $inst] eq "SDFH" && [clock_port [[$inst findITerm CLK] getNet]] eq "clk_core"} {
    lappend flops $inst
  }
}
set holding ""
set nearest ""
foreach flop $flops {
  lassign [centre $flop] x y
  set distance [expr {abs($x - $read_x) + abs($y - $read_y)}]
  if {$holding eq "" || $distance < $nearest} {
    set holding $flop
    set nearest $distance
  }
}
if {$holding eq ""} {
  error "no free core-clock spare flop"
}
set pool [lsearch -all -inline -not -exact $pool $holding]
lassign [centre $holding] x y
puts $used_file [format "%s,SDFH,%.3f,%.3f,has_draw_held" [$holding getName] [expr {double($x) / $dbu}] \
  [expr {double($y) / $dbu}]]
puts [format "Spare %s (SDFH) at (%.1f, %.1f) um: has_draw_held" [$holding getName] [expr {double($x) / $dbu}] \
  [expr {double($y) / $dbu}]]
set held_n [[$holding findITerm QN] getNet]
touch $held_n

# Carry has_draw across the block
# The inverter stands beside the input stage's flag, and spare buffers repeat the wire towards the holding flop.
lassign [centre [[base_pin {u_desc_input.has_draw$_DFFE_PP_} QN] getInst]] source_x source_y
set has_draw [spare_gate INV [list A $has_draw_n] has_draw $source_x $source_y]
lassign [centre $holding] target_x target_y
set repeaters $::env(ECO_REPEATERS)
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$source_x + ($target_x - $source_x) * $index / ($repeaters + 1)}]
  set y [expr {$source_y + ($target_y - $source_y) * $index / ($repeaters + 1)}]
  set has_draw [spare_gate BUF [list A $has_draw] has_draw_$index $x $y]
}
rewire [$holding findITerm D] $has_draw

# Join the new terms to the read-data bits
# A term enters the register's D as D | (load & term), so that the register's hold, which lies in its D logic, is
# kept. The existing D path gains an inverter and one gate, taken with the term's last gates from the spares
# nearest the register: the new D is OAI22(~(load & word), ~held, ~D) for STATUS and NAND2(~D, ~(load & word))
# for ID. The holding flop gives has_draw_held inverted.
lassign [centre $status_flop] status_x status_y
lassign [centre $id_flop] id_x id_y
set status_d_n [spare_gate INV [list A [[$status_flop findITerm D] getNet]] status_d_n $status_x $status_y]
set id_d_n [spare_gate INV [list A [[$id_flop findITerm D] getNet]] id_d_n $id_x $id_y]

# Add held has_draw to bit 1 of a STATUS read
set perform_n [tap [nearest_net $base_nets(perform,low) $status_flop] $status_flop perform_n]
set status_word_n [tap [nearest_net $base_nets(status_word,low) $status_flop] $status_flop status_word_n]
set status_read [spare_gate NOR2 [list A $perform_n B $status_word_n] status_read $status_x $status_y]
set status_read_n [spare_gate NOR2 [list A $status_read B $status_read] status_read_n $status_x $status_y]
set status_next [spare_gate OAI22 [list A1 $status_read_n A2 $held_n B1 $status_d_n] status_next \
  $status_x $status_y]
rewire [$status_flop findITerm D] $status_next

# Set bit 8 of an ID read
set perform [tap [nearest_net $base_nets(perform,high) $id_flop] $id_flop perform]
set id_word [tap [nearest_net $base_nets(id_word,high) $id_flop] $id_flop id_word]
set id_read_n [spare_gate NAND2 [list A $perform B $id_word] id_read_n $id_x $id_y]
set id_next [spare_gate NAND2 [list A $id_d_n B $id_read_n] id_next $id_x $id_y]
rewire [$id_flop findITerm D] $id_next
close $used_file

# Route the touched nets again, every other wire held
source [file join [file dirname [info script]] route_touched.tcl]
route_touched $touched

# Time the new paths on extracted wires
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_with_couplings $rules
set report $::env(STAGE_DIR)/eco_paths.rpt
file delete $report
foreach corner {slow fast} {
  foreach flop [list $holding $status_flop $id_flop] {
    set pin [get_pins "[string map {[ \\[ ] \\]} [$flop getName]]/D"]
    report_checks -corner $corner -path_delay max -to $pin -digits 1 >> $report
    report_checks -corner $corner -path_delay min -to $pin -digits 1 >> $report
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
