# tkx_top ECO settings

# The routed top is left as it is, as the partition is. The ECO's fresh global route misplaces the clock
# tree's arrivals, read -0.86 ns where the tree stage read -0.25 ns, and its setup repair then crashed
# (signal 11 after GRT-0304, run top_eco_5). Repair after the tree works to sign-off's corners instead.
set eco_repair 0
