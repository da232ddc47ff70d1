# Bad input for the spare check: one fault in each of six groups

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# Remove group 5, closing its chain around the flop
[$block findNet spare_05_low] setDoNotTouch 0
set flop [spare spare_05_flop]
set chain_in [[$flop findITerm SI] getNet]
set chain_out [[$flop findITerm QN] getNet]
foreach iterm [$chain_out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $chain_in
  }
}
foreach bterm [$chain_out getBTerms] {
  $bterm disconnect
  $bterm connect $chain_in
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed group 5: $removed cells"

# Drive one input of group 7 from logic
set gate [spare spare_07_nand2_1]
set pin [$gate findITerm A]
[$pin getNet] setDoNotTouch 0
$gate setDoNotTouch 0
$pin disconnect
set logic_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]] && [llength [$net getITerms]] >= 2} {
    set logic_net $net
    break
  }
}
$pin connect $logic_net
$gate setDoNotTouch 1
puts "spare_07_nand2_1/A on [$logic_net getName]"

# Free one gate of group 9 for repair
[spare spare_09_xor2_1] setDoNotTouch 0
puts "spare_09_xor2_1 without dont_touch"

# Turn an inverter of group 11 into a buffer
set inverter [spare spare_11_inv_1]
$inverter setDoNotTouch 0
$inverter swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
$inverter setDoNotTouch 1
puts "spare_11_inv_1 is a buffer"

# Clock the flop of group 12 from the register clock
set clock_pin [[spare spare_12_flop] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_reg] getNet]
puts "spare_12_flop on clk_reg"

# Feed a logic flop's scan input from the flop of group 20
set shifted ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set shifted $inst
    break
  }
}
set scan_input [$shifted findITerm SI]
$scan_input disconnect
$scan_input connect [[[spare spare_20_flop] findITerm QN] getNet]
puts "[$shifted getName]/SI follows spare_20_flop"

write_db $::env(BAD_DB)
