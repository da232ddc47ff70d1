# Bad input for the flow check: one signal net loses its wires

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] >= 2} {
    puts "Removing the wires of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_db $::env(BAD_DB)
