# Synthesis of mcs_top

set top mcs_top
set out $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# Read the SS libraries of the three flavours, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Bar flops without a scan twin and the kit's congested small cells
# Every register must map to DFFHQN, which the scan step swaps for SDFH of the same size and flavour.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
# The RTL check of sign-off pairs registers by name, so none may be merged, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep choices whose arms agree where the gates would else give x
# A four-state simulation of the netlist must show no unknown control output after reset, as the RTL does.
set_design_rules -needed_arms

# Allow register arrays up to 16k bits
# The eight rebased plane sets are one register array of about 6,000 bits, over the default limit of 4,096.
set_memory_limit 16384

# Read the design
read_rtl -top $top {*}$rtl_files
link_design $top

# Keep the instantiated clock gates, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Aim past the layout derate
# Paths between registers are built 5% longer than the constraints make them, to leave room for the wires and clock
# skew that the layout adds.
set_layout_estimate -figures {derate 0.05}

# Build
synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
write_register_record $out/registers.tsv

# Write the netlist and the equivalence reference
write_netlist $out/$top.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v
