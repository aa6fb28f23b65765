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
