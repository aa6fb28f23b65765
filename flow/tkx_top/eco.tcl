# tkx_top ECO settings

# Route the ECO with the same layer adjustments as the route stage
set ::routing_adjustments {Metal2 0.5 Metal3 0.3}

# Sign-off's slow corner takes the extraction's capacitance times 1.12, and read setup 0.34 ns worse than
# the final stage's nominal extraction on the counters of u_registers (runs top_final_2 and top_signoff_3)
set eco_setup_margin 0.4
