# tkx_top clock advances

# Reach each partition's clock pin ahead of the top's registers by the insertion that its view gives
source build/tkx_part/abstract/tkx_part_slow_insertion.tcl
dict set advance_by_master tkx_part $part_insertion_ns

# The partitions' insertion is longer than the top's own tree, so the registers' branch takes delay cells
set delay_register_tree 1
