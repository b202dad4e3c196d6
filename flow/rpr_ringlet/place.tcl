# PORT BUFFERS AND DESIGN RULES
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
keep_port_buffers

# LEGAL PLACEMENT
detailed_placement
improve_placement

# SETUP REPAIR
# Hold waits for the clock tree, since ideal clocks have no skew to repair.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
