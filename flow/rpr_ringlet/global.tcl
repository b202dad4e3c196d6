# GLOBAL PLACEMENT
set_routing_layers -signal $min_route_layer-$max_route_layer
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The placer treats the halo blockages as density alone, and the rr_in pins
# draw a few cells into the channel between the STQ halves. Legalizing here
# moves them out before the chains are ordered.
detailed_placement

# SCAN STITCH
# Chains are ordered by place within each clock domain, now that the flops
# have places.
set scan_order_file $build/scan_chains.tsv
source scripts/scan_stitch.tcl

estimate_parasitics -placement
report_stage global
