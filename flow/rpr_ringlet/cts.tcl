# CLOCK TREES
# One skew bound serves every tree, so it takes the tighter receive and
# transmit figure with room for routing.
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
report_clock_latency > $build/cts.latency.rpt
