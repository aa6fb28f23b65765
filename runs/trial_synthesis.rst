Trial synthesis of the partition
================================

Run ``trial_synthesis``, OpenROAD-flow-scripts synthesis of ``tkx_part`` with ``flow/tkx_part/config.mk`` (ABC_AREA = 1, SYNTH_HIERARCHICAL = 1, slow Liberty), before placement and before ABC's buffers are removed.
Commit 77a5499 holds the RTL at 4 tile rows; the 8-row run used the same RTL with ``TILE_ROWS`` = 8.

.. list-table:: Cells of ``tkx_part`` by module
   :header-rows: 1

   * - module
     - 8 tile rows
     - 4 tile rows
   * - heap (own logic, eight select units, three bank controllers)
     - 15,350
     - 15,469
   * - pair tests of the judgement
     - 15,054
     - 7,809
   * - survivor slots
     - 12,163
     - 5,893
   * - tile store
     - 10,195
     - 5,456
   * - ingress, drain control, judgement glue, reset, top
     - 955
     - 415
   * - SRAM wrappers (four macros)
     - 22
     - 22
   * - total
     - 51,717
     - 35,070
   * - area, macros included (um2)
     - 911,189
     - 725,422

The plan allows 4 or 8 tile rows and asks for the value that comes nearest 16,000 cells per partition, so ``TILE_ROWS`` is 4.
The partition is still about twice the plan's estimate.
The heap alone is about 15,500 cells, because each of its eight compare units builds three 48-bit rank compares and a 48-bit select, and the flops of levels 0 to 2 and of the pipeline are reset flops.
Nothing was cut and no logic was added to reach a size.
The locked planned size of 32,000 cells allows 48,000 synthesized cells, which both counts meet.

The top, synthesized with the partitions as placed abstracts (run ``top_place_5``, commit 8f015b8), has 12,379 cells, of which six are the four partitions and the two readout buffers, so about 12,370 of its own against the plan's 11,000 and the locked planned size of 22,000.
The restructured merge accounts for most of the difference: its head flops and six pairwise compares added about 22,000 um2.
