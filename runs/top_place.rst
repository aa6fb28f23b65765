Top placement
=============

Runs ``top_place_1`` to ``top_place_5``: ``make top-place`` (synthesis of the top's own logic with the partitions as placed abstracts, floorplan, scan replacement, power grid, placement with timing repair, chain stitching), eight threads, slow corner with estimated wires and ideal clocks.

Causes and fixes
----------------

``top_place_1`` missed by 5.9 ns inside the drain merge.
The take decision ran from the head buffers' read pointers through the read mux, two levels of 48-bit compares and the pointer, count and ready updates, and repair strung dozens of buffers onto it:

.. code-block:: text

   0.392 ^ u_merge/read_slot_q[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   3.170 v u_merge/rebuffer10440/X (sg13g2_buf_1)
   ...   (41 rebuffer cells)
  13.86    u_merge/reserved_q[0]$_DFF_PN0_/D      -5.97 (VIOLATED)

The merge now keeps each partition's head in its own flops with its rank, takes the winner from six pairwise compares, and writes the ring a cycle later (commit 4f989d4).

``top_place_2`` missed by 1.56 ns from the ``east_ready`` pin on the east edge to the acceptance rule in the west strip, over a 1.9 ns wire, and the flow timed ``scan_en`` to every SCE pin at the functional period (-1.45 ns).
``east_ready`` is now registered before it crosses the die, and the flow keeps ``scan_en`` at 0 in functional timing as sign-off does.

``top_place_3`` missed by 1.16 ns from the merge's end in the north strip to ``ready_q`` in the west strip, over two unrepeated wires of 2.0 and 1.5 ns.
The merge's end is now registered before it crosses.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ns)
     - total negative slack (ns)
     - worst endpoint
   * - top_place_1
     - -5.922
     - -3,478
     - ``u_merge/reserved_q[0]``
   * - top_place_2
     - -1.559
     - -1,668
     - ``u_west/last_ok_q``
   * - top_place_3
     - -1.159
     - -3.811
     - ``u_west/ready_q``
   * - top_place_4
     - -1.137
     - -4.267
     - ``u_registers/dropped_lanes_q[2]``
   * - top_place_5
     - -0.244
     - -0.402
     - ``u_part3/ctl_advance``

``top_place_4`` missed by 1.14 ns from the west stage's lane check to the ``DROPPED_LANES`` counter in the north strip; the event is now registered first.

``top_place_5`` is within the 5% target (-0.42 ns).
Its worst paths are the aligner's ``ctl_advance`` into the two northern partitions (budget 4.2 ns outside the partition) and one merge head bit, and the 1.02 ns path from ``west_data[0]`` and ``west_last`` to ``west_ready`` meets:

.. code-block:: text

   u_part3/ctl_advance (tkx_part)          4.59    4.83   -0.24 (VIOLATED)
   u_part2/ctl_advance (tkx_part)          4.59    4.70   -0.11 (VIOLATED)
   u_merge/head_key[51]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.87    7.92   -0.05 (VIOLATED)
   west_ready (output)                     4.82    4.82    0.01 (MET)

The die of ``top_place_5`` is 3,150 by 2,574 um with 40 um channels and 89% of its core in partitions and macros; the stripes are 548 um tall, so the outline is not 3:2 and is refit at RTL freeze.
A trial global route of ``top_place_1`` outside the flow overflowed by 22,716 (9,474 on Metal2), almost all in the 60 um west strip, which carries the west stage and every partition's west-edge pins while the partition abstracts block Metal1 to Metal5; the west strip must widen before routing.
Not run: clock tree, routing, hold repair.
The layout picture is ``top_place/tkx_top_place.png``; the top's chains hold 2,116 flops on ``clk`` and 78 on ``hclk``.
