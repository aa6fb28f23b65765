# tkx_top ECO settings

# The stock repair is left out. Its fresh global route misplaces the clock tree's arrivals, read -0.86 ns
# where the tree stage read -0.25 ns, and its setup repair then crashed (signal 11 after GRT-0304, run
# top_eco_5). The last misses are mended one at a time (flow/scripts/eco_mend.tcl), timed on the routed wires.
set eco_repair 0
# Setup is mended to 0.35 ns at slow, since the fill takes up to 0.32 ns there: with the fill held at ground
# (scripts/fill_timing.sh on top_final_26, mended to 0.05 ns), 21 endpoints of the merge, its head keys and
# u_readout1's write data, fell below zero, the worst from +0.041 ns to -0.280 ns through weak drivers on long
# wires. All 50 endpoints below 0.40 ns lay in the merge, so six rounds of 20 misses reach them.
set eco_setup_target 0.35
set eco_setup_rounds 6
set eco_hold_target 0.02
set eco_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Give the registers that a long tree wire reaches slowly a clock buffer. Useful skew hangs a few registers
# high on the tree, up to 400 um from its buffer (175 ps of slew at the typical corner against sign-off's
# 150 ps, run top_signoff_6).
set eco_clock_slew_limit 0.15

# Liberty's fanout limit of 8 binds the tree's nets too: the tree builder made hclk two levels deep and hung all
# 16 leaf buffers on its root (top_signoff_9 failed electrical on clkbuf_0_hclk/X). The mend splits such a net.
set eco_clock_fanout_limit 8

# Split an overloaded clock net into groups of the limit. The snapshot clock's root drove 32 leaf buffers once
# its registers stood together (top_final_18), and halving leaves 16 on each side.
set eco_clock_fanout_groups 1

# Buffer each driver over its capacitance limit, which the slew mend passes where the slew is within limit
set eco_capacitance_mend 1
source flow/scripts/eco_mend.tcl

# A second pass times the routed result of the first, since the first times its new nets without wires. In
# run top_final_11 (the make run on commit ddb6c7d) it gave four useful-skew registers a clock buffer at an
# estimated 2.749 ns, which routed at 2.92 ns; in a trial of the first pass alone at a target of 0.05 ns it
# ended at +0.069 ns and the routed result read -0.031 ns, on the chain from one of them,
# u_registers/heap_op_q[3], to inserts_q[126] behind two hold delay cells.
write_db $build_dir/eco_pass1.odb
set eco_source $build_dir/eco_pass1.odb
source flow/scripts/eco_mend.tcl
