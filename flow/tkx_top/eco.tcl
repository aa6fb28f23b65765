# tkx_top ECO settings

# The stock repair is left out. Its fresh global route misplaces the clock tree's arrivals, read -0.86 ns
# where the tree stage read -0.25 ns, and its setup repair then crashed (signal 11 after GRT-0304, run
# top_eco_5). The last misses are mended one at a time (flow/scripts/eco_mend.tcl), timed on the routed wires.
set eco_repair 0
set eco_setup_target 0.02
set eco_hold_target 0.02
set eco_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Give the registers that a long tree wire reaches slowly a clock buffer. Useful skew hangs a few registers
# high on the tree, up to 400 um from its buffer (175 ps of slew at the typical corner against sign-off's
# 150 ps, run top_signoff_6).
set eco_clock_slew_limit 0.15
source flow/scripts/eco_mend.tcl
