# tkx_top ECO settings

# The first pass leaves the top's routed database as it is. Its detailed route took about 40 minutes, and
# the partition's ECO from the same stage did not improve sign-off's slack (run part_signoff_3).
set eco_repair 0
