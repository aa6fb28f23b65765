# tkx_top ECO settings

# Route the ECO with the same layer adjustments as the route stage
set ::routing_adjustments {Metal2 0.5 Metal3 0.3}
