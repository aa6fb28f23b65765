# tkx_part clock tree settings

# Repair after the tree estimates the wires from placement at sign-off's capacitance scale (flow/scripts/cts.tcl).
# Without it, the 12% more capacitance that sign-off reads at the slow corner cost the heap's select paths
# 0.36 ns between the flow's extraction and sign-off (part_final_4 against part_signoff_4).

# A 1.6 ns stage of a sg13g2_nand3_1 on a 420 um wire passed Liberty's slew limit of 2.5 ns and was left,
# since its path met after the tree and missed after routing (run part_signoff_3). Repair therefore works
# to a slew of 1.0 ns less the margin, and with a setup margin of 0.5 ns, which it reaches only in part.
set repair_max_transition 1.0
set repair_slew_margin 25
set setup_margin 0.5

# Hold repair at 0.08 ns left +0.029 ns at sign-off's fast corner on a scan shift path (run
# part_signoff_5), below the 0.03 ns that the top keeps for itself
set hold_margin 0.12

# Time hold repair on the global route. The tree stage's placement estimate put the leaf buffers below the
# long tree wire 0.48 ns later against the registers' mean than the routed extraction does, so hold repair
# padded u_tile_store/tile_valid[1] and [2] for misses that routing never showed, and they missed setup by
# 0.478 ns before the ECO (make_signoff_5). The global route's estimate of the same arrivals is within 0.19 ns
# of one offset (runs/part_closure.rst, hold estimates).
set hold_estimate global_route

# Clock the column selects at the registers' mean. They launch every row output, and the tree hung them
# below the long wire wire25069 at 2.333 ns, 0.33 ns after the port reference, which left north_row_out[41]
# at +0.035 ns (part_signoff_13). The walk puts them on that wire's own net, past Liberty's fanout of 8,
# and the ECO's clock mend splits it (part_hold_trial_3).
dict set advance_by_instance {u_tile_store/m_column*} 0.0
dict set advance_by_instance {u_tile_store/n_column*} 0.0
