# tkx_top placement settings

# Pack the top's cells near their pins. At the free area's density of 0.34 the placer spread the merge along
# the strips, and its head compare crossed 2.5 mm of repeated wire (run top_place_6).
set density 0.65

# The readout buffers' outputs may drive 64 fF, and their routed nets reached 113 fF at sign-off's slow
# corner (run top_signoff_3), so each output gets a buffer beside its pin
set macro_output_buffers {RM_IHPSG13_1P_*}

# Keep repair a quarter below every slew limit, as after the tree
set repair_slew_margin 25

# Put the tie cells beside their loads after global placement. Kept out of the exclusive regions, the
# counters' 594 ties landed up to 800 um east of their loads in run top_final_23, and global routing overflowed
# in the north strip. In run top_final_24, with the ties of region loads alone moved, the 94 ties of u_part3's
# north_row_in pins, which lie under the merge's region, stood in the strip's north-west corner, and global
# routing still overflowed there.
set ties_beside_loads 1
