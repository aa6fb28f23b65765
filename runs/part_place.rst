Partition placement
===================

Runs ``part_place_1`` to ``part_place_3``: ``make part-place`` (synthesis, floorplan, scan replacement, power grid, global placement with timing repair, detailed placement, chain stitching), eight threads, slow corner with estimated wires and ideal clocks.
``part_place_1`` used the RTL of commit cb64d50 with 8 tile rows in an earlier synthesis; ``part_place_2`` used 4 tile rows and the fixes of commit 77a5499 and the commit that registers the drain ready.

Cause
-----

The first placed partition missed by 0.95 ns on one path family, from the ``ctl_drain_ready`` input (3.2 ns outside the partition) through the drain control's choice of entry into the heap's root compares and on to ``op_value``:

.. code-block:: text

   3.698 ^ ctl_drain_ready (in)
   4.475 ^ u_drain_control/place20814/X (sg13g2_buf_8)
   4.831 ^ u_heap/u_select_root/_1481_/Y (sg13g2_nor2_2)
   ...
   8.822 ^ u_heap/op_value[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
  -0.954   slack (VIOLATED)

The root compare of the heap feed had the same shape, from the root flop through a 48-bit compare into the enable of the heap's level-0 registers.

Fix
---

The entry that an operation writes at the root now follows the drain state flop alone, the drain ready input is sampled in a flop at the pin (the top counts an entry from its first beat, a slot ahead of the sample), and the survivor's root test is registered one cycle before its heap slot.
The unit bench and all bench runs pass after the change.

.. list-table::
   :header-rows: 1

   * - figure
     - part_place_1
     - part_place_2
   * - tile rows
     - 8
     - 4
   * - die (um)
     - 2,990 x 590
     - 2,990 x 548.1
   * - instances after placement
     - 41,601
     - 42,220
   * - utilization (cells and macros over the core)
     - 51%
     - 52%
   * - worst setup slack, slow (ns)
     - -0.954
     - +0.037
   * - total negative slack (ns)
     - -208.5
     - 0.000
   * - scan chains
     - 699, 699, 699, 698
     - 700, 700, 700, 698

The worst paths of ``part_place_2`` are the edge-row outputs (2.7 ns budget inside the sender) and the judgement's suppression flags:

.. code-block:: text

   north_row_out[90] (output)              2.70    2.67    0.04 (MET)
   u_judgement/n_suppressed[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.88    7.84    0.04 (MET)

``part_place_3`` reran placement with ``scan_en`` held at 0 in the flow's functional timing, as sign-off holds it, and gave -0.010 ns (TNS -0.010 ns), 52% utilization and the same chains; the flow had timed the 40 ns shift paths at the functional period before.

Not run: clock tree, global and detailed routing, so no overflow or DRC figure exists yet.
The die is 548.1 um tall, not the plan's 430 um, because the stripe is sized for 52% from the synthesized area; the outline is refit at RTL freeze.
The layout picture is ``part_place/tkx_part_place.png``.
