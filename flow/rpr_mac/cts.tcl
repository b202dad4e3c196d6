# CLOCK TREES
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival of each tree.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew > $build/cts.skew.rpt

# PARTITION CLOCK PINS
# The latency at each partition's clock pins at both corners, nearest
# partition first.
set latency [open $build/cts.partition_latency.txt w]
foreach index {0 1 2 3} {
  foreach pin {core_clk tx_clk rx_clk ring_clk} {
    foreach corner {slow fast} {
      with_output_to_variable text { report_arrival -scene $corner u_ringlet$index/$pin }
      puts $latency "u_ringlet$index/$pin $corner\n$text"
    }
  }
}
close $latency
