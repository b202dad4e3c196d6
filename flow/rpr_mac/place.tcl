# PORT BUFFERS AND DESIGN RULES
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGAL PLACEMENT
detailed_placement
improve_placement

# SETUP REPAIR
# Hold waits for the clock tree, which sets the skew between the SRAMs and
# the flops that feed them.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
