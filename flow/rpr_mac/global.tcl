# GLOBAL PLACEMENT
set_routing_layers -signal $min_route_layer-$max_route_layer
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN STITCH
set scan_order_file $build/scan_chains.tsv
source scripts/scan_stitch.tcl

# ELECTRICAL REPAIR
# The bands are wide, so weak gates end up driving long wires. Slew and load
# repair comes before any timing figure is read.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Long wires across the SRAM rows leave some add-buffer paths short of the
# core clock before the tree. Gates on them are sized and buffered here.
repair_timing -setup

report_stage global
