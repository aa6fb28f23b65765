# tkx_top routing settings

# The clock trunk crosses the partitions, where the global route has no capacity. Each antenna repair
# rerouted it by maze search for over ten minutes (run top_route_3), and the repair after detailed routing
# stopped the router with congested guides (DRT-0352, run top_route_4, after 66 minutes). The first pass
# repairs no antennas and stops detailed routing after 12 iterations.
set antenna_iterations 0
set antenna_rounds 0
set route_iterations 12
