# tkx_top placement settings

# Pack the top's cells near their pins. At the free area's density of 0.34 the placer spread the merge along
# the strips, and its head compare crossed 2.5 mm of repeated wire (run top_place_6).
set density 0.65
