Top placement on the 3:2 outline
================================

Runs ``top_place_6`` to ``top_place_8``: ``make top-place`` on the refit outline (3,657.12 by 2,438.10 um, west strip 150 um, east strip 106.8 um), against the partition's view written from its clock-tree database (an estimate: ``TKX_ABSTRACT_STAGE=cts``), eight threads, slow corner with estimated wires and ideal clocks.
With ideal clocks at the top, the partition's view still carries its own clock insertion (2.18 ns at the slow corner), so paths out of a partition read about that much too late until the top's tree is built.

The merge spread along the strips
---------------------------------

``top_place_6`` placed at the free area's density of 0.34 and missed by 3.03 ns inside the drain merge.
Its head compare ran from ``head_key[85]`` through 13 repeaters and back, because the placer had spread the merge's 8,600 cells over the west and north strips (x from 22 to 2,324 um, y from 102 to 2,411 um).
``top_place_7`` packed the top's cells at a density of 0.65, which pulled each partition's share of the merge to its drain pins on the west edge, 2 mm apart, and still missed by 2.11 ns:

.. code-block:: text

   0.399    0.399 v u_merge/head_key[85]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   ...      (13 wire and place buffers)
  10.743    u_merge/head_key[152]$_DFFE_PN0P_/D   -2.11 (VIOLATED)

``top_place_8`` holds the merge's logic in a region of 1,070 by 223 um in the north-west corner during global placement, beside the strip that brings the drains up, with the readout buffers moved east of it.
The merge's paths then met, and the worst path became the aligner's same-cycle return into the partitions' west edge, 3.4 mm from the east strip:

.. code-block:: text

   u_part3/ctl_advance (tkx_part)          5.26    5.95   -0.68 (VIOLATED)
   u_part2/ctl_advance (tkx_part)          5.26    5.81   -0.55 (VIOLATED)
   east_ready_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.90    8.30   -0.40 (VIOLATED)
   west_ready (output)                     4.82    5.16   -0.33 (VIOLATED)

``ctl_advance`` is the AND of the four partitions' ``surv_valid`` with the aligner's room, returned in the same cycle.
Its pins, and ``ctl_column_done``, now sit on the partition's east edge beside the survivor pins, so that the top's part of the path stays in the east strip and the partition carries the signal west inside its own budget.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - worst endpoint
   * - ``top_place_6``
     - -3.025
     - -323.9
     - ``u_merge/head_key[78]``
   * - ``top_place_7``
     - -2.113
     - -48.4
     - ``u_merge/head_key[152]``
   * - ``top_place_8``
     - -0.682
     - -5.8
     - ``u_part3/ctl_advance``

The picture of ``top_place_8`` is ``top_refit/tkx_top_place.png``.
Not run on these: the clock tree, routing and hold repair.
