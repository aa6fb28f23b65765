Top placement
=============

Runs ``top_place_1`` to ``top_place_4``: ``make top-place`` (synthesis of the top's own logic with the partitions as placed abstracts, floorplan, scan replacement, power grid, placement with timing repair, chain stitching), eight threads, slow corner with estimated wires and ideal clocks.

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
