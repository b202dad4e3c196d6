# GLOBAL ROUTE
# Metal2 is crowded by the cells' pins, so it keeps fewer tracks for through
# routes than the layers above.
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build/route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_antennas
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.incremental.rpt
check_placement

# FILL AND DETAILED ROUTE
# Plain fill only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/route.drc.rpt -verbose 0

# ANTENNAS
# Diodes go in beside the gates that the routed wires still break the ratio
# on, and the router then mends the touched nets.
repair_antennas
detailed_route -output_drc $build/route.drc.rpt -verbose 0
check_antennas -report_file $build/route.antenna.rpt

estimate_parasitics -global_routing
report_stage route
