Top clock tree
==============

Runs ``top_cts_1`` to ``top_cts_8``: ``make top-cts`` with ``flow/scripts/cts.tcl`` and the top's own settings in ``flow/tkx_top/clock.tcl``, on the top placed against the partition's view written from its clock-tree database (runs 1 to 7, an estimate) or from the routed partition of run ``part_final_1`` (run 8).
The views give the partition's registers a mean clock insertion of 2.18 to 2.20 ns at the slow corner, measured from its ``clk`` pin, so the top's registers must be clocked that much after the partitions' pins.
Setup is at the slow corner and hold at the fast corner, with estimated wires.

What the tree builder does with the partitions
----------------------------------------------

By default the tree builder reads the views' insertion and balances the registers' branch against the partitions.
In ``top_cts_1`` it strung 22 delay buffers ahead of the registers' branch, and the registers' mean arrival was 5.22 ns.
The stage's own step then moved each partition's pin up the tree by 2.18 ns, to the root, which undid that balance: hold repair reached its buffer limit with 1,458 endpoints failing (RSZ-0060).
``top_cts_2`` added delay cells back ahead of the partitions' pins and closed hold, but left the registers at 5.51 ns and setup at -1.34 ns.

Without the views' insertion (``-no_insertion_delay``) the registers' mean arrival fell to 3.07 ns, and the partitions' pins could not reach 2.18 ns ahead of it even at the root.
Delaying the rest of the tree with one delay cell at its root (``top_cts_4`` and ``top_cts_7``) cost about 3 ns, since the cell drove the whole tree's first level over long wires, and ``top_cts_4`` chose a readout buffer's pin rather than a partition's and ran away to 8.1 ns.

The snapshot clock gate
-----------------------

``top_cts_5`` kept the tree builder's balance and missed hold by 3.9 ns between the counters of ``u_registers``.
The tree builder had put the snapshot clock gate ``u_registers/u_snapshot_gate`` on the macros' branch with the partitions and the readout buffers, so the 192 snapshot registers behind it were clocked about 4 ns before the registers that it had delayed.

.. code-block:: text

   u_registers/inserts_q[51]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)    7.05    3.14   -3.90 (VIOLATED)

The stage now treats a clock gate, where the level asks for it, as a macro whose advance is the insertion below it (0.985 ns here), and delays it to match.
``top_cts_8`` then closed hold at the fast corner with the registers at 4.37 ns:

.. code-block:: text

   == Macro clock advance
   registers' mean clock arrival 4.374 ns
   u_merge/u_readout0/u_macro/A_CLK: 3.869 ns, 0.505 ns ahead
   u_merge/u_readout1/u_macro/A_CLK: 3.897 ns, 0.477 ns ahead
   u_part0/clk: 2.586 ns, 1.788 ns ahead
   u_part1/clk: 2.655 ns, 1.719 ns ahead
   u_part2/clk: 3.198 ns, 1.176 ns ahead
   u_part3/clk: 2.925 ns, 1.449 ns ahead
   u_registers/u_snapshot_gate/u_cell/CLK: 3.753 ns, 0.621 ns ahead

The partitions' pins stay 0.4 to 1.0 ns short of their advance, because a pin moved up the tree hangs on a wire of up to 2 mm.
Repeating those wires with ``repair_clock_nets`` after the move stopped with EST-0104 (inconsistent parasitics state) in ``top_cts_9``, so the shortfall stands, and the partitions' outputs reach the top's registers up to 1 ns late.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - registers' mean arrival (ns)
     - setup WNS (ns)
     - hold WNS (ns)
   * - ``top_cts_1``
     - builder's balance, pins moved to the root
     - 5.22
     - not reached
     - stopped, RSZ-0060
   * - ``top_cts_2``
     - as 1, delay cells ahead of the pins
     - 5.51
     - -1.341
     - +0.039
   * - ``top_cts_3``
     - no builder balance
     - 3.07
     - stopped, no ``clk_regs`` net
     -
   * - ``top_cts_4``
     - no builder balance, rest of the tree delayed
     - 8.14
     - not reported
     -
   * - ``top_cts_5``
     - builder's balance, pins moved up
     - 5.22
     - -8.314
     - -3.904
   * - ``top_cts_6``
     - no builder balance, partitions' shortfall
     - 3.07
     - stopped, STA-0515 in the reset step
     -
   * - ``top_cts_7``
     - as 6
     - 6.06
     - -3.925
     - -0.116
   * - ``top_cts_8``
     - builder's balance, clock gate balanced
     - 4.37
     - -1.181
     - +0.039

The outline refit that followed (a channel under ``u_part0``, run ``top_place_13``) moved the scan chains, and ``top_cts_13`` found 1,589 endpoints failing hold, mostly on scan paths, which stopped repair at its limit of 10% buffers (RSZ-0060) at -0.97 ns.
The top now allows 30%, and ``top_cts_14`` met hold at the fast corner (+0.043 ns) with setup at -0.862 ns, worst on the aligner's returns into the partitions' east edges (``u_part0/ctl_column_done``).

The picture of ``top_cts_14`` is ``top_cts/tkx_top_cts.png``.

The trunk along the strips
--------------------------

Left to itself, the tree builder roots its tree at the middle of the die, and ``top_route_5`` showed what that costs: the trunk ``clk_regs`` ran from the north strip straight down across all four partitions to a buffer in the south channel, where no layer has room, and gave the 28 shorts and 197 LVS faults at x 1,920 um.
The registers of the top sit in three strips around the stack, so the top now lays its own trunk (``build_trunk`` in ``flow/tkx_top/clock.tcl``) and hands the tree builder one net per strip (``-clk_nets``):

- a root buffer beside the ``clk`` port, and a run of ``sg13g2_buf_16`` up the west strip, at most 400 um apart, with a tap buffer level with each partition's ``clk`` pin and one level with the middle of the west strip's registers;
- the same run on to the north strip and along it to the middle of its registers;
- a second run from the root along the south channel and up the east strip to the middle of its registers.

After the tree builder, ``balance_trunk`` delays each tap with delay cells until its registers' mean arrival at the slow corner meets the latest one (a partition's registers count its view's insertion, 1.710 ns, from its pin).
The stage's own macro advance then leaves the partitions' pins alone and still places the readout buffers and the snapshot clock gate.

``top_cts_15`` tapped the strips from the root and the end of the west run, and the tree builder moved each tap buffer to the middle of its registers, so the north and west taps hung on 1.2 to 1.5 mm of unrepeated wire; a single ``sg13g2_dlygate4sd3_1`` driving a partition's pin overshot by 1.1 ns.
``top_cts_16`` runs the trunk to the middle of each strip and puts a buffer in front of each partition's pin:

.. code-block:: text

   trunk: balance the taps to 3.405 ns
   trunk: u_part0 registers at 3.414 ns slow, 1.529 ns fast, after 5 delay cells
   trunk: u_part1 registers at 3.372 ns slow, 1.620 ns fast, after 4 delay cells
   trunk: west registers at 3.367 ns slow, 1.330 ns fast, after 6 delay cells
   trunk: u_part2 registers at 3.488 ns slow, 1.723 ns fast, after 1 delay cells
   trunk: u_part3 registers at 3.365 ns slow, 1.566 ns fast, after 0 delay cells
   trunk: north registers at 3.376 ns slow, 1.398 ns fast, after 0 delay cells
   trunk: east registers at 3.419 ns slow, 1.413 ns fast, after 5 delay cells

At the slow corner every group of registers lies within 0.12 ns.
At the fast corner the partitions' registers come 0.1 to 0.4 ns after the top's, since the partition's own tree slows less from slow to fast than the top's buffers and delay cells do (insertion 0.848 ns against 1.710 ns); the views carry that into the top's hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - registers' mean arrival (ns)
     - setup WNS (ns)
     - hold WNS (ns)
     - hold buffers
     - instances
   * - ``top_cts_14``
     - builder's tree over the whole die
     - 4.38
     - -0.862
     - +0.043
     - about 1,600
     - 18,538
   * - ``top_cts_16``
     - own trunk, one tree per strip
     - 3.40
     - -0.095 (the output ``west_ready``)
     - +0.061
     - 27
     - 15,770
