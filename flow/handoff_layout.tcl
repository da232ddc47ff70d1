# Abstract and parasitics of mcs_top

set_thread_count 4
read_db $::env(FINAL_DB)
set base $::env(HANDOFF_DIR)/$::env(TOP)

# Write the abstract with each used layer blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $base.lef
puts "Abstract: $base.lef"

# Write the scan netlist without fill, decap and tap cells
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $base.v
puts "Netlist: $base.v"

# Extract the routed wires for every corner
# The kit has one set of extraction rules, so the three corners' files hold the same values.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef ${base}_$corner.spef
  puts "Parasitics: ${base}_$corner.spef"
}
