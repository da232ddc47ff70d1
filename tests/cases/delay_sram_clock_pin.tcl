# Late clock at one SRAM for the clock skew check

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Take the first die queue bank by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  error "no die queue bank in the layout"
}
set macro [$block findInst [lindex [lsort -dictionary $macros] 0]]

# Put a chain of buffers in front of its clock pin
# Eight small buffers add over 60 ps at the slow corner, and leave every flop as it was.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
lassign [$clock_pin getAvgXY] found x y
for {set stage 0} {$stage < 8} {incr stage} {
  set inst [odb::dbInst_create $block $buffer "sram_clock_delay_$stage"]
  $inst setLocation $x [expr {$y + 2000}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "sram_clock_delay_net_$stage"]
  [$inst findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "Eight buffers put in front of [$macro getName]/clk"
puts "Delayed SRAM: [string map {\\ {}} [$macro getName]]"

write_def $::env(DELAYED_DEF)
puts "Layout written to $::env(DELAYED_DEF)"
