Partition clock tree
====================

Runs ``part_place_4`` to ``part_place_6`` and ``part_cts_1`` to ``part_cts_4``: ``make part-cts`` (placement, then ``flow/scripts/cts.tcl``: the tree, the SRAMs' clock advance, the SDC read again, repair of slews, setup and hold), eight threads.
Setup is at the slow corner and hold at the fast corner, with estimated wires and propagated clocks.

Outline
-------

``part_place_4`` was the first placement of the stripe at 3,280 um wide.
``part_cts_1`` then showed that scan, the tree and repair add 40% to the synthesized cell area, not the 30% that the floorplan assumed, and utilization rose from 52% after placement to 54% after the tree:

.. code-block:: text

   == Design area
   Design area 863289 um^2 54% utilization.

The floorplan now grows the synthesized area by 1.40, and the stripe is 3,360 um wide, which the top's 3:2 outline gives (see the specification, Floorplan).
The stripe is 514.08 um tall, and utilization is 50% after placement and 52% after the tree.

Rebuffer chains
---------------

``part_cts_2`` missed setup by 0.49 ns into ``u_survivor_slots/heap_mask[0]``.
Placement's setup repair had strung about 40 ``rebuffer`` cells (``sg13g2_buf_1``) in series on a side branch of the path, 4.1 ns of it:

.. code-block:: text

   0.099    4.545 v u_tile_store/rebuffer25540/X (sg13g2_buf_1)
   ...
   0.094    8.613 v u_tile_store/rebuffer25502/X (sg13g2_buf_1)
  10.671   data arrival time
  -0.488   slack (VIOLATED)

Each setup repair is now followed by the removal of every chain of two or more rebuffer cells and by a second repair without buffering.
Placement removed 15 such cells and the tree stage 62.

Insertion delay
---------------

With a buffer every 100 um on the trunk, the registers' mean clock arrival was 2.51 ns at the slow corner, about 20 levels of ``sg13g2_buf_16`` from the west-edge pin.
At 200 um (``part_cts_3``) it fell to 2.07 ns.
The SRAMs move up the tree to a branch about 0.5 ns earlier than the registers' mean, as the specification's budget asks:

.. code-block:: text

   == Macro clock advance
   registers' mean clock arrival 2.069 ns
   u_heap/u_bank_a/g_words_64.u_sram/u_macro/A_CLK: 1.568 ns, 0.501 ns ahead
   u_heap/u_bank_b/g_words_256.u_sram/u_macro/A_CLK: 1.666 ns, 0.403 ns ahead
   u_heap/u_bank_c/g_words_512.u_sram/u_high/A_CLK: 1.650 ns, 0.420 ns ahead
   u_heap/u_bank_c/g_words_512.u_sram/u_low/A_CLK: 1.680 ns, 0.390 ns ahead

Reset removal
-------------

``part_cts_3`` missed removal by 0.23 ns at the fast corner from ``rst_n`` into ``u_reset_pipe/stage``, which hold repair leaves alone.
The stage now puts delay cells (``sg13g2_dlygate4sd3_1``) on the reset port's failing removal paths, one at a time, and ``part_cts_4`` needed one.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - mean clock arrival (ns)
     - utilization
   * - ``part_place_4``
     - 3,280 x 502.74
     - +0.004
     - 0.000
     - (ideal clocks)
     -
     - 52%
   * - ``part_cts_1``
     - 3,280 x 502.74
     - -0.004
     - -0.010
     - +0.042
     - 2.460
     - 54%
   * - ``part_place_5``
     - 3,360 x 514.08
     - -0.105
     - -0.105
     - (ideal clocks)
     -
     - 50%
   * - ``part_cts_2``
     - 3,360 x 514.08
     - -0.488
     - -2.241
     - +0.047
     - 2.511
     - 52%
   * - ``part_place_6``
     - 3,360 x 514.08
     - +0.003
     - 0.000
     - (ideal clocks)
     -
     - 50%
   * - ``part_cts_3``
     - 3,360 x 514.08
     - -0.009
     - -0.014
     - -0.225
     - 2.069
     - 52%
   * - ``part_cts_4``
     - 3,360 x 514.08
     - -0.009
     - -0.014
     - +0.011
     - 2.069
     - 52%

The picture of ``part_cts_4`` is ``part_cts/tkx_part_cts.png``.
