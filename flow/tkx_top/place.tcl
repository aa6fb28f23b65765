# tkx_top placement settings

# Pack the top's cells near their pins. At the free area's density of 0.34 the placer spread the merge along
# the strips, and its head compare crossed 2.5 mm of repeated wire (run top_place_6).
set density 0.65

# The readout buffers' outputs may drive 64 fF, and their routed nets reached 113 fF at sign-off's slow
# corner (run top_signoff_3), so each output gets a buffer beside its pin
set macro_output_buffers {RM_IHPSG13_1P_*}

# Keep repair a quarter below every slew limit, as after the tree
set repair_slew_margin 25

# Put the tie cells of loads in regions beside them after global placement. The counters' 594 ties were
# left out of their region, and in run top_final_23 they landed up to 800 um east of their loads, where their
# wires overflowed global routing in the north strip.
set ties_beside_loads 1
