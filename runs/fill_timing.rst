Timing with fill
================

The fill is drawn in the GDS alone (``density.rst``, Fill), so the database holds none of it, and neither the flow's extraction nor ``signoff``'s sees it.
The fill's capacitance is therefore measured by an extraction of its own and held as a bound: setup and hold of both levels must be met at every corner, and flat, with the fill in that extraction.

Method
------

``flow/scripts/fill_parasitics.tcl`` (``make part-fill-parasitics``, ``make top-fill-parasitics``) reads a level's final database, takes every metal fill box of the level's top cell from its filled GDS (``flow/scripts/fill_boxes.py``), adds the boxes as special wires of a ground net of their own, ``fill_ground``, and extracts with the flow's rules and sign-off's capacitance scale into ``6_fill.spef``, ``6_fill_slow.spef`` and ``6_fill_fast.spef``.
It writes no database.
The helper stops if a fill box touches drawn metal, since OpenRCX then drops most of the touched wire's capacitance.

Three ways of adding a few boxes beside ``north_row_out[41]`` were tried first on the partition:

.. code-block:: text

   dbFill objects                          SPEF equal to the one without fill, byte for byte
   special wires of VSS                    net of north_row_out[41]: 1.162 fF to 1.387 fF
   special wires of a new ground net       the same figures as VSS

A floating conductor takes the potential of least field energy, so holding the fill at ground can only raise each net's capacitance.
The extraction with grounded fill bounds each net's capacitance with fill from above, and the extraction without fill bounds it from below.
That bounds no slack, since a hold check can lose where a clock path gains more than its data path, so hold is met at both ends.

``scripts/fill_timing.sh`` times each level alone at slow, typical and fast in both modes with each pair of extractions, the top with partition views written from the partition's fill extraction, the whole design flat at slow and fast, and hold at the partitions' row inputs through the views and flat.
It passes only if every slack with fill is at least zero and each level's total net capacitance grows by at least 1% with fill.
Its ``--fault`` mode gives the extraction without fill as the fill extraction and must fail on that test: it does (``0.000%`` added, ``FILL TIMING FAIL: 2 level(s) below the least capacitance increase of 1.0%``).

First run, on release 1.2's layout (``fill_timing_1``)
------------------------------------------------------

``fill_timing_1`` ran on release 1.2's routed levels with the first full fill (``fill_3``, ``density.rst``).
The fill raised the partition's total net capacitance by 12.08% and the top's by 13.93%, and failed the partition's setup at slow:

.. code-block:: text

   level                corner mode     setup     fill     diff     hold     fill     diff
   tkx_part             slow  func     0.087   -0.034   -0.121    0.256    0.305   +0.049
   tkx_part             fast  func     1.454    1.440   -0.014    0.039    0.031   -0.008
   tkx_top              slow  func     0.476    0.356   -0.120    0.283    0.307   +0.024
   flat                 slow  func     0.325    0.117   -0.208    0.220    0.305   +0.085
   FILL TIMING FAIL: 1 slack(s) below zero with fill

The miss is ``north_row_out[41]``, the port that the partition's closure record traces to a weak last stage (``part_closure.rst``).
Its ``sg13g2_a21oi_2`` drives about 130 um of wire into the port's ``sg13g2_buf_2`` with 0.46 ns of slew at slow, and the fill added 6.8 fF to that wire (``net2201``, 55.5 to 62.3 fF at typical) and 9.7 fF to the net before it.
A weak gate on a long wire is where fill costs most, so the fix is at that stage.
The partition's ECO now puts an ``sg13g2_buf_4`` beside every gate that drives an output port's buffer with more than 0.3 ns of slew (``eco_port_drive_slew`` in ``flow/tkx_part/eco.tcl``, ``slow_port_drivers`` in ``flow/scripts/eco_mend.tcl``).
It found two, ahead of bits 41 and 11:

.. code-block:: text

   eco: buffer beside u_tile_store/_6275_/Y toward north_row_out[41], slew 0.464 ns, now 0.464 ns, setup at the port 0.122 ns
   eco: buffer beside u_tile_store/_6376_/Y toward north_row_out[11], slew 0.442 ns, now 0.442 ns, setup at the port 0.240 ns

The slew and port slack on these lines are read before the new nets are routed and extracted.
The final stage reads the partition's setup at slow as +0.195 ns, where release 1.2's read +0.095 ns, and the port no longer sets it.

On the rebuilt levels (``fill_timing_2``)
-----------------------------------------

``fill_timing_2`` ran on ``part_final_11`` and ``top_final_22``, with decap cells in the rows, the two port buffers and the final fill, in about 8 minutes at four cores:

.. code-block:: text

   level     corner   nets   no fill/pF      fill/pF  increase   median/fF    worst/fF  worst net
   tkx_part  slow   44177     511.8260     569.9329   11.353%      0.2272     45.0290  clknet_5_0_0_clk_regs
   tkx_top   slow   20333     283.1610     320.4267   13.161%      0.4413    317.1560  u_registers/net8045

.. list-table:: Worst slack without and with fill (ns), func mode
   :header-rows: 1

   * - level
     - corner
     - setup
     - with fill
     - hold
     - with fill
   * - ``tkx_part``
     - slow
     - +0.186
     - +0.099
     - +0.255
     - +0.297
   * - ``tkx_part``
     - typical
     - +1.109
     - +1.049
     - +0.153
     - +0.148
   * - ``tkx_part``
     - fast
     - +1.454
     - +1.440
     - +0.020
     - +0.011
   * - ``tkx_top``
     - slow
     - +0.476
     - +0.342
     - +0.264
     - +0.305
   * - ``tkx_top``
     - typical
     - +0.685
     - +0.669
     - +0.139
     - +0.167
   * - ``tkx_top``
     - fast
     - +0.803
     - +0.795
     - +0.075
     - +0.092
   * - flat
     - slow
     - +0.336
     - +0.140
     - +0.223
     - +0.297
   * - flat
     - fast
     - +0.803
     - +0.795
     - +0.020
     - +0.011
   * - ``north_row_out[41]``
     - slow
     - +0.258
     - +0.174
     - +0.743
     - +0.756
   * - row inputs, through the views
     - fast
     -
     -
     - +0.519
     - +0.524
   * - row inputs, flat
     - fast
     -
     -
     - +0.456
     - +0.459

Shift mode keeps more than 28 ns of setup and the same hold at every corner.
``FILL TIMING PASS: every slack with fill met; fill adds at least 1.0% to each level's total net capacitance``.

The partition's worst hold at fast, +0.020 ns without fill and +0.011 ns with it, is below release 1.2's +0.038 ns; it comes from the rerouted layout, since the ECO's hold target is 0.02 ns.

Release 1.4's top (``fill_timing_3``)
-------------------------------------

On ``top_final_26`` (``top_route.rst``) the check failed: the top's setup at slow fell from +0.041 ns to -0.280 ns with fill, and flat the same, on 21 endpoints of the merge reached through weak drivers on long wires (``release_1.4.rst``).
With the top's ECO mending setup to 0.35 ns, ``fill_timing_3`` ran on ``top_final_27`` and the unchanged partition (``part_final_11``'s layout, rebuilt byte-equal) and passed, with 40 timing sessions in 504 s, four at a time:

.. code-block:: text

   level                corner mode     setup     fill     diff     hold     fill     diff
   tkx_part             slow  func     0.186    0.099   -0.087    0.255    0.297   +0.042
   tkx_part             fast  func     1.454    1.440   -0.014    0.020    0.011   -0.009
   tkx_top              slow  func     0.365    0.037   -0.328    0.136    0.127   -0.009
   tkx_top              typ   func     0.683    0.665   -0.018    0.064    0.059   -0.005
   tkx_top              fast  func     0.802    0.794   -0.008    0.024    0.020   -0.004
   flat                 slow  func     0.336    0.037   -0.299    0.136    0.127   -0.009
   flat                 fast  func     0.802    0.794   -0.008    0.020    0.011   -0.009
   row inputs, flat     fast  func         -        -        -    0.465    0.489   +0.024
   FILL TIMING PASS: every slack with fill met; fill adds at least 1.0% to each level's total net capacitance

The fill adds 11.353% to the partition's total net capacitance and 12.288% to the top's.
The top keeps +0.037 ns at slow with fill, on the merge, whose wires the fill takes most from; release 1.3's top kept +0.342 ns.

The fill with its cut rounds (``fill_timing_4``)
------------------------------------------------

The fill stage now cuts out the places that broke the kit's filler width and space rules (``density.rst``, ``fill_4``), which takes a little fill off Metal2 to Metal5.
``fill_timing_4`` ran on the same layouts with the new fill, 40 sessions in 553 s, and passed with the figures of ``fill_timing_3`` within 1 ps:

.. code-block:: text

   level                corner mode     setup     fill     diff     hold     fill     diff
   tkx_part             slow  func     0.186    0.100   -0.086    0.255    0.297   +0.042
   tkx_part             fast  func     1.454    1.440   -0.014    0.020    0.011   -0.009
   tkx_top              slow  func     0.365    0.037   -0.328    0.136    0.127   -0.009
   flat                 slow  func     0.336    0.037   -0.299    0.136    0.127   -0.009
   flat                 fast  func     0.802    0.794   -0.008    0.020    0.011   -0.009
   FILL TIMING PASS: every slack with fill met; fill adds at least 1.0% to each level's total net capacitance

The fill now adds 11.340% to the partition's total net capacitance (11.353% before) and 12.280% to the top's (12.288%).

Not seen
--------

* Activ and GatPoly fill are not extracted (OpenRCX has no layer for them).
* The fill is held at ground, not left floating, so the figures with fill are pessimistic for setup; no extraction of floating fill was available.
* Each level's extraction holds its own top cell's fill. The partition's extraction does not see the top's fill beside its edges, nor the top's TopMetal2 fill over it, and the top's does not see the partitions' fill.
* 46 nets in the partition and 14 at the top lost up to 0.016 fF with fill, which the physics rules out, so it is an effect of OpenRCX's model.
* The top's shift mode is timed with the partition's func views, as the flow writes them.
* The views handed over come from the extraction without fill, as ``signoff``'s timing does. Written from the fill extraction, the partition's mean clock insertion at slow rose from 1.753 ns to 1.825 ns (``fill_timing_1``).
