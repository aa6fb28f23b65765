# tkx_part ECO settings

# The stock repair is left out. A fresh global route puts the clock tree up to 0.66 ns later than extraction
# does (u_tile_store/m_column[0] at 2.77 against 2.11 ns on part_final_3), so the ECO of run part_eco_3 read
# -0.44 ns where the route stage's extraction read +0.11 ns, repaired paths that met, and stopped in the buffer
# removal (GRT-0013). Setup and hold are closed with margins after the tree, and the last misses are mended
# one at a time (flow/scripts/eco_mend.tcl), timed on the routed wires at sign-off's scale: run part_final_8
# left u_tile_store/tile_valid[1] and [2] at -0.38 and -0.48 ns behind hold repair's delay cells.
set eco_repair 0
set eco_setup_target 0.05
set eco_hold_target 0.02
set eco_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# A register that the tree hangs on a long net gets a clock buffer beside it. In part_final_8,
# u_judgement/n_suppressed[2] sat on the net of the repair buffer wire25069 among six leaf buffers up to
# 1,080 um away, and its clock pin read 225 ps of slew at slow and 175 ps at typical, against sign-off's 150 ps
# (run part_signoff_10); no other register's clock pin was over 120 ps at slow.
set eco_clock_slew_limit 0.15

# A row output's last gate drives the port's buffer over up to 130 um of wire. Fill over that wire, held at
# ground, took 0.121 ns from north_row_out[41], whose sg13g2_a21oi_2 drove it with 0.45 ns of slew at slow
# (fill_timing_1), so such a gate gets a buffer beside it.
set eco_port_drive_slew 0.3

# Liberty's fanout limit of 8 binds the tree's nets too; the mend splits a clock net with more loads
set eco_clock_fanout_limit 8
source flow/scripts/eco_mend.tcl
