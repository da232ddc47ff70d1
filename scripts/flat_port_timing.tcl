# Flat port timing of the routed netlist

source [file join [file dirname [info script]] port_arcs.tcl]

# Read the corner's cells, the routed netlist and its parasitics
puts "Corner: $::env(CORNER), [llength $::env(CORNER_LIBS)] Liberty files"
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
puts "Netlist: $::env(NETLIST)"
puts "Parasitics: $::env(SPEF)"

# Read the mode's constraints
read_sdc $::env(MODE_SDC)
puts "Constraints: $::env(MODE_SDC)"

# Time the compared ports
set arcs [time_ports $compared_inputs $compared_outputs]
set handle [open $::env(FLAT_TIMING) w]
dict for {port checks} $arcs {
  dict for {check value} $checks {
    puts $handle "$port\t$check\t[format %.2f $value]"
    puts [format "%-16s %-11s %8.2f ps" $port $check $value]
  }
}
close $handle

# Write a wrapper that instantiates the block by its ports
# The timing model is timed as one cell inside this wrapper, so the wrapper's ports carry the block's names.
set buses {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
    dict set buses $base [list $direction $top]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set declarations {}
set connections {}
dict for {name entry} $buses {
  lassign $entry direction top
  set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
  lappend declarations "  ${direction} ${range}${name};"
  lappend connections "    .${name}(${name})"
}
set handle [open $::env(WRAPPER) w]
puts $handle "module $::env(TOP)_wrapper ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $::env(TOP) u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
puts "Wrapper: $::env(WRAPPER), [dict size $buses] ports"
