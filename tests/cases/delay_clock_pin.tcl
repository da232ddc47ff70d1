# Late clock at one port register for the clock skew check

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Find the register behind die0_data[0]
set port "die0_data\[0\]"
set net [[$block findBTerm $port] getNet]
set register ""
for {set depth 0} {$depth < 16 && $register eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "$port has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    set register $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "$port is driven through $master, not through buffers"
  }
}
if {$register eq ""} {
  error "no register found behind $port"
}

# Put a chain of buffers in front of its clock pin
# Sixteen small buffers add well over 60 ps at either corner.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
for {set stage 0} {$stage < 16} {incr stage} {
  set inst [odb::dbInst_create $block $buffer "clock_delay_$stage"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_delay_net_$stage"]
  [$inst findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "Sixteen buffers put in front of [$register getName]/CLK"
puts "Delayed register: [string map {\\ {}} [$register getName]]"

write_def $::env(DELAYED_DEF)
puts "Layout written to $::env(DELAYED_DEF)"
