# Place-and-route tool commands of the flow

# Close every end within reach
# The first setup repair stops early while the worst ends miss by over a tenth of the period.
proc close_reachable_ends {} {
  set_opt_config -close_reachable 1
  set_effort $::env(PNR_EFFORT)
}

# Build the clock trees with a skew and sink slew limit
# Given a list of nets, only those get a tree, so that a trunk built beforehand is kept as it stands.
proc build_clock_trees {root buffers max_skew cluster_size cluster_diameter sink_slew ndr {nets {}}} {
  set only [expr {[llength $nets] > 0 ? [list -clk_nets $nets] : {}}]
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_sink_slew $sink_slew -apply_ndr $ndr {*}$only
}

# Repair timing on extracted wires, rerouting each round
# Every end is worked on, the worst too, since the routed misses are small; the close-reachable setting that
# placement stores in the design would else leave the worst ends where they stand. Each round may take any gain,
# shorten late nets that go round, and move the clocks of late registers.
proc repair_routed {rounds setup_margin hold_margin rules} {
  set_opt_config -close_reachable 0
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -more_rounds -all_gains
}

# Extract every net with its couplings and hand the result to the timer
proc extract_with_couplings {rules} {
  extract_parasitics -ext_model_file $rules -exact -for_timing
}
