# tkx_top clock tree settings

# The tree builder balances the registers against the insertion that the partitions' views give, and each
# partition's pin moves up the tree by that insertion
source build/tkx_part/abstract/tkx_part_slow_insertion.tcl
dict set advance_by_master tkx_part $part_insertion_ns

# The tree builder leaves the snapshot clock gate on the macros' branch, 4 ns ahead of the registers that
# it balanced against the partitions (run top_cts_5), so the gate is delayed to match
set balance_clock_gates 1

# The tree builder puts some buffers in the channels between partitions, far from any row
# (DPL-0036 in run top_cts_10), so the legalizer may move cells further
set legalizer_options {-max_displacement {800 400}}

# Hold repair found 1,589 failing endpoints among the top's 17,000 cells and stopped at the stock limit of
# 10% after 1,599 buffers, still at -0.97 ns (RSZ-0060 in run top_cts_13)
set hold_buffer_percent 30
