Top routing
===========

Runs ``top_route_1`` to ``top_route_5``: ``make top-final`` (``flow/scripts/route.tcl`` with the top's settings in ``flow/tkx_top/route.tcl``, the ECO stage left out by ``flow/tkx_top/eco.tcl``, the final stage and the GDS), eight threads, on the partition's views of run ``part_final_3``.

Overflow under ``u_part0``
--------------------------

``top_route_1`` overflowed by 610 in global route, almost all at x 200 to 400 um and y 0 to 200 um: ``u_part0``'s south row pins, tied off in the top, sat on the core's south edge with only the 20 um margin below them.
The stack now starts a 37.8 um channel higher, like the channels between partitions, and the outline stays 3:2 (3,713.76 by 2,475.90 um).

The clock trunk
---------------

``top_route_3`` still overflowed by 294, and 285 of them were one net, the registers' clock trunk ``clk_regs``, which the tree builder runs across the die's middle (x about 1,900 um) over the partitions, where the global route has no capacity:

.. code-block:: text

   violation type: Horizontal congestion
        srcs: net:clk_regs
        comment: capacity:0 usage:1 overflow:1

Each antenna repair rerouted dirty nets by maze search through that overflow and took over ten minutes.
``top_route_4`` repaired antennas only on the detailed wires, and after 66 minutes the router stopped:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

``top_route_5`` repairs no antennas and ends detailed routing after 12 iterations, with 28 violations left and 64 nets that break an antenna rule, to give this first pass a GDS.
A trunk built along the west and north strips, or the partitions' clock pins moved to where the trunk can reach them, is the fix for the next pass.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - DRC after detailed route
     - setup WNS (ns)
     - hold WNS (ns)
     - utilization of the core
   * - ``top_route_1``
     - 610
     - stopped by hand in antenna repair
     -
     -
     -
   * - ``top_route_2``
     - not read
     - stopped by hand for the stall-event change
     -
     -
     -
   * - ``top_route_3``
     - 294
     - stopped by hand after ten minutes in antenna repair
     -
     -
     -
   * - ``top_route_4``
     - 294
     - 18 before antenna repair, then DRT-0352
     -
     -
     -
   * - ``top_route_5``, ``top_final_1``
     - 294
     - 28
     - -1.011 (nominal extraction)
     - -0.619
     - 83% (partitions and macros included)

The flow's worst setup paths after routing end in ``u_registers/read_data`` and the west stage's ``delay_q`` and ``slots_q``; hold misses by 0.619 ns with a total of -140 ns, since no repair follows the tree stage at the top.
The picture of ``top_final_1`` is ``top_route/tkx_top_final.png``.

Sign-off
--------

``top_signoff_1`` ran every check but ``drc`` on ``top_final_1`` (``signoff run signoff/tkx_top.toml --only ...``), with ``lvs``, ``gatesim``, ``equiv`` and ``rtl`` in a run of their own (``build/signoff/tkx_top.rest``); ``bench``, ``coverage`` and ``mutants`` passed on the RTL of the same commit.
``drc`` was left out, since the partition's deck alone took 7,196 s.

.. code-block:: text

   FAIL  structure    39 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
   FAIL  routing      rules/Short/Metal2: 28 ...: clk_regs and inst:u_part0 at 1920.000 194.400 um ...
   FAIL  antenna      64 nets break an antenna rule: drain_data[10] on Metal4 at u_merge/hold9741/A (ratio 516.16, at most 200.00) ...
   FAIL  slack        setup/func/slow_1p08V_125C: -1.3184 ns, u_ahb/req_address[2]$_DFFE_PP_/Q to u_registers/read_data[19]$_DFFE_PN0P_/D; 78 of 5307 endpoints miss
                      hold/func/slow_1p08V_125C: -0.57537 ns, u_merge/slot_q[524]$_DFFE_PN0P_/Q to u_merge/slot_q[523]$_DFFE_PN0P_/SCD; 31 of 5301 endpoints miss
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.90039 ns (at most 0.5), u_west/in_data[56]$_DFFE_PN0P_/CLK at 5.208, mean 6.108
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 20 pins over; worst u_merge/place5782/X 414.4 fF (at most 300)
   FAIL  levels       tkx_part: build/signoff/tkx_part/report.json says FAIL
   SIGNOFF FAIL tkx_top (not signed off): 14 passed; failed: structure, routing, antenna, slack, clocks, electrical, levels

The 14 that passed include ``crossings``, ``sdc``, ``constrained``, ``exceptions``, ``placement``, ``macros``, ``grid``, ``parasitics`` and ``ir`` (0.32% on VDD, 0.49% on VSS).
Each miss is a row of ``signoff/pending``.

The run of ``lvs``, ``gatesim``, ``equiv`` and ``rtl`` passed ``equiv`` and ``rtl`` and failed the other two:

.. code-block:: text

   FAIL  gatesim      final/test=resets: ... first access after rst_n ended with AHB_ERROR
   FAIL  lvs          macro/tkx_part: 197 faults at the macro's edge: a wire touches its inner Metal2 at (1923.27, 69.47) ...

The ``resets`` run raises ``scan_en`` to see the clock gates open; on the stitched netlist that shifts every chain, so the state it then checks is not the functional one.

The 39 unread inputs are those that the interface leaves unread: ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hwdata[31:3]``.
They are now listed under ``[[allow]]`` in ``signoff/tkx_top.toml`` with their reasons, and ``structure`` passed in a run of its own (``--only structure``).

The same checks run again with ``signoff/pending`` and the ``[[allow]]`` entries in place (``top_signoff_2``) give 15 passes, and each miss is taken as open:

.. code-block:: text

   SIGNOFF PARTIAL tkx_top (not signed off): 15 passed; open: routing, antenna, slack, clocks, electrical, levels; not run: bench, coverage, mutants, gatesim, equiv, rtl, frozen, drc, lvs, rebuilt, goals

Routing along the strips
------------------------

Runs ``top_route_6`` to ``top_route_8``, ``top_eco_1`` and ``top_final_2``: ``make top-final`` on the trunk of ``top_cts_16`` (see ``top_cts.rst``), with the partition's views of run ``part_final_3``, eight threads.

``top_route_6`` put a diode beside every partition pin, those on the north and south edges included.
Those pins face the next partition across a 37.8 um channel that has no rows, so the legalizer carried their diodes into the west strip, and 8,284 edges overflowed on the row nets dragged over the partitions (``north_row_in``, ``north_row_out``).
It was stopped, and only the pins on the west and east edges now get a diode, beside the pin in the strip (534 diodes, ``flow/tkx_top/route.tcl``).

``top_route_7`` overflowed by 2, in the north strip between the two readout buffers, and the antenna repair that follows global routing stopped on it:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The top now leaves more of Metal2 and Metal3 to the global route (adjustments 0.5 and 0.3 in place of 0.65 and 0.5).
The top's detailed routing takes about six minutes, so the partition's reason for the heavier adjustments, the router's run time, does not hold here.
``top_route_8`` overflowed nowhere, repaired 43 antenna faults after global routing, and routed with no violation and no antenna fault:

.. code-block:: text

   global route overflow: 0
   detailed route violations: 0
   [INFO ANT-0002] Found 0 net violations.

The ECO stage now repairs the top as it does the partition (1,306 nets routed again, no violation), and the final stage reads -0.107 ns setup and +0.017 ns hold on the nominal extraction.
The layout picture of ``top_final_2`` is ``top_route/tkx_top_final_2.png``: the wires stay in the strips and channels.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - DRC after detailed route
     - setup WNS (ns)
     - hold WNS (ns)
   * - ``top_route_5``, ``top_final_1``
     - 294
     - 28
     - -1.011
     - -0.619
   * - ``top_route_6``
     - 8,284
     - stopped by hand
     -
     -
   * - ``top_route_7``
     - 2
     - stopped, GRT-0232
     -
     -
   * - ``top_route_8``, ``top_final_2``
     - 0
     - 0
     - -0.107 (nominal extraction)
     - +0.017

``top_signoff_3`` ran every check but ``drc``, ``gatesim``, ``levels`` and the function checks on ``top_final_2`` (``signoff run signoff/tkx_top.toml --only ...``).
``routing``, ``antenna``, ``lvs`` and ``clocks`` now pass, and their pending rows are gone; ``equiv``, ``rtl``, ``structure``, ``crossings``, ``ir`` and the rest passed again.
Two checks stay open:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.45057 ns (at least 0), u_registers/heap_op_q[2]$_DFF_PN0_/Q to u_registers/inserts_q[95]$_DFF_PN0_/D; 20 of 5307 endpoints miss
   OPEN  electrical   11 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_merge/u_readout0/u_macro/A_DOUT[23] 113 fF (at most 64)

Hold is met at every corner (+0.050 ns).
Sign-off reads setup 0.34 ns worse than the final stage, since its slow corner takes the extraction's capacitance times 1.12 (its ``corners`` note), while the flow repaired to the nominal extraction.
The readout buffers' outputs, like the partition's SRAMs', need a buffer beside each pin.

Closing the top's timing
------------------------

Runs ``top_final_3`` to ``top_final_5``, ``top_cts_17``, ``top_eco_5`` and ``top_final_6``, each ``make top-final`` at eight threads, with ``signoff run signoff/tkx_top.toml --only slack,electrical,clocks`` after the routed ones (``top_signoff_4`` and ``top_signoff_5``).

``top_final_3`` took the partition's settings where the same causes held: a buffer beside each readout buffer's output (sign-off had read 113 fF on ``A_DOUT[23]`` against 64 fF), repair after the tree against sign-off's scaled corners with a setup margin, and an ECO margin of 0.4 ns.
``electrical`` then passed but for 5 pins in ``u_merge`` at 2.66 ns slew against 2.507 ns, and setup missed by 0.267 ns in ``u_registers``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.26736 ns (at least 0), u_registers/stall_event_q$_DFF_PN0_/Q to u_registers/stalls_q[31]$_DFF_PN0_/D; 8 of 5307 endpoints miss

The event registers ``stall_event_q`` and ``heap_op_q`` sit in the west strip by their sources, and their counters' carry chains run 1.5 mm along the band above the readout buffers.
Their inputs have 5 to 7.5 ns to spare.
``top_final_4`` moved the registers to their loads after global placement, which moved them by under 60 um, since their only load at that point was the counter's first gate beside them; the move was dropped.
It also repairs to the partition's slew target of 1.0 ns, which cleared the slew misses, and its final stage times the corners with sign-off's scale (-0.178 ns on ``stalls_q`` and ``read_data``).

``top_final_5`` clocks the event registers 0.6 ns ahead of the registers' mean and the ``read_data`` registers, whose outputs have 6.6 ns to spare, 0.35 ns after it (``advance_by_instance`` in ``flow/tkx_top/clock.tcl``, by the stage's macro-advance step).
Sign-off (``top_signoff_5``) then passed ``electrical`` and ``clocks`` and left two misses:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.027942 ns (at least 0), west_last to west_ready; 1 of 248 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.049506 ns (at least 0), u_registers/heap_op_q[0]$_DFF_PN0_/Q to u_west/in_data[140]$_DFFE_PN0P_/SCD

The hold miss is a scan path from an early-clocked event register, which the ECO's hold repair judged at nominal capacitance.
``west_ready`` depends on ``west_last`` within the cycle, with 1.0 ns between the link's input and output budgets, and its gates sit 770 um up the west strip by the west stage's state.
``top_cts_17`` moved those 8 gates beside the pins after global placement, and the miss grew to -0.49 ns at the tree stage, because the gate that drives ``west_ready`` also drives the west stage's state, now 770 um away; it was stopped and the move dropped.

``top_eco_5``, the first top on the partition views of ``part_final_7``, crashed in the ECO's setup repair (signal 11 after ``GRT-0304``), and its global-route estimate read -0.86 ns where the tree stage had read -0.25 ns.
The partition showed the same estimate misplacing the clock arrivals by up to 0.66 ns (``part_closure.rst``).
The top now leaves its routed database as the partition does, and repairs after the tree with a setup margin of 0.4 ns and a hold margin of 0.12 ns at sign-off's scaled corners.

``top_final_6`` is that top, on the partition of ``part_final_7``.
Its final stage, which now times the corners as sign-off does, reads -0.013 ns setup on ``west_ready`` alone and +0.005 ns hold, and the run of record (``signoff run signoff/tkx_top.toml --record`` without ``drc``) agrees:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         fail output_setup/func/slow_1p08V_125C: -0.012561 ns (at least 0), west_last to west_ready; 1 of 248 endpoints miss
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   ERROR lvs          11 of 12 items passed
         error inside/tkx_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   SIGNOFF FAIL tkx_top (not signed off): 26 passed; failed: lvs, electrical; open: slack, levels; not run: drc

``electrical`` failed only on its pending row, which is now removed.
Hold is met at every corner (+0.022 ns).
``lvs`` and ``levels`` wait on a whole run of the partition, whose run of record left ``drc`` out (``part_closure.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - hold WNS (ns)
     - what changed
   * - ``top_final_3``, ``top_signoff_4``
     - -0.267
     - +0.030
     - readout output buffers, repair to scaled corners, ECO margin 0.4 ns
   * - ``top_final_4``
     - -0.178 (final stage, scaled)
     - +0.054
     - slew target 1.0 ns
   * - ``top_final_5``, ``top_signoff_5``
     - -0.028
     - -0.050
     - useful skew in ``u_registers``
   * - ``top_cts_17``
     - -0.487 (tree stage)
     -
     - ``west_ready``'s gates at its pins, stopped
   * - ``top_eco_5``
     -
     -
     - partition views of ``part_final_7``; ECO crashed
   * - ``top_final_6``, run of record
     - -0.013
     - +0.022
     - no ECO, margins 0.4 and 0.12 ns after the tree

Closing the top's last misses
-----------------------------

Runs ``top_final_7``, ``top_final_8``, ``top_signoff_6`` and ``top_signoff_7``: ``make top-final`` at eight threads on the partition of ``part_final_7``, then ``signoff run signoff/tkx_top.toml --only slack,electrical,clocks``.

``west_ready`` follows ``west_last`` and ``west_data[0]`` within the cycle, and the gates that make it also drive the west stage's state.
``top_final_7`` gives the port a copy of those four gates (``u_west/_0733_`` to ``_0736_``) at the floorplan, and a 15 um region beside the pin holds the copy through global placement (``flow/tkx_top/floorplan.tcl``).
The originals keep the state's loads.
``west_ready`` then met setup by 0.38 ns at the tree stage, where it had missed by 0.25 ns.

The new netlist moved the rest of the placement, and the final stage of ``top_final_7`` read two new misses:

.. code-block:: text

   u_registers/read_data[11]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.92   12.04   -0.12 (VIOLATED)
   u_west/in_valid$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)    1.44    1.38   -0.05 (VIOLATED)

The first is the read path from ``u_merge/u_readout1`` through the register read mux, where a ``sg13g2_nand3_1`` (``u_registers/_2444_``) drives 49 fF at 0.69 ns of slew; the library has no larger NAND3.
The second is the scan input ``scan_in[16]``, whose budget counts from the registers' mean arrival (``u_east`` at 1.29 ns at fast) while the west strip's registers are clocked at 1.48 ns.
Routing took 0.1 to 0.17 ns off the tree stage's hold slack on the west strip's inputs.
``top_final_8`` delays the ``read_data`` registers by 0.55 ns instead of 0.35 and repairs hold after the tree with a margin of 0.2 ns instead of 0.12; its routed top read -0.044 ns setup (the same path) and +0.087 ns hold.

The ECO stage of the top (``flow/tkx_top/eco.tcl``) now mends what is left on the routed database, timed on its own extraction with sign-off's scale, which it runs in a separate session since extraction leaves the router's patches as wires that the detailed router then refuses (``DRT-1010``, non-orthogonal wire, in a trial).
It sizes gates up along each setup miss, puts a buffer beside a gate that still drives its wire at over 0.4 ns of slew, puts the smallest delay cell that clears a hold miss ahead of its pin, legalizes only the new and resized cells, and routes again the nets on every cell that changed or moved.
On ``top_final_8`` it moved ``read_data[11]`` from -0.044 to +0.556 ns with a ``sg13g2_buf_4`` beside ``_2444_`` and a larger buffer behind it, and the final stage read +0.021 ns setup and +0.087 ns hold.

Sign-off (``top_signoff_6``) passed ``slack`` and ``electrical`` but failed ``clocks``:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 174.56 ps (at most 150), u_registers/stall_event_q$_DFF_PN0_/CLK; 5 of 2199 pins over

Useful skew had hung the five event registers on ``clknet_1_1_1_clk_north_regs``, whose ``sg13g2_buf_16`` stands 300 to 400 um away in this placement.
The ECO now also gives registers whose clock slew is over 0.15 ns at slow a ``sg13g2_buf_16`` beside them, fed from the net one level up so that they keep their advance.
The final stage of ``top_final_8`` then read +0.024 ns setup and +0.087 ns hold, with 8 nets routed again and no routing violation, and sign-off (``top_signoff_7``) passed all three checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 55 s
   FAIL  slack        39 of 40 items passed, 55 s
         fail pending/*: nothing fails under the pending row tkx_top:slack: remove the row
   PASS  clocks       16 of 16 items passed, 94 s
   figures: period_ns=8.474 setup_slack_ns=0.024285 hold_slack_ns=0.061763

The pending row for the top's slack is removed.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - hold WNS (ns)
     - what changed
   * - ``top_final_7``
     - -0.116
     - -0.051
     - ``west_ready``'s own copy of its gates; ``west_ready`` +0.38 ns at the tree stage
   * - ``top_final_8``, routed
     - -0.044
     - +0.087
     - ``read_data`` skew 0.55 ns, hold margin 0.2 ns
   * - ``top_final_8``, ECO, ``top_signoff_6``
     - +0.021
     - +0.058
     - size-up and drive buffer on ``read_data[11]``; clocks fail at 5 pins
   * - ``top_final_8``, ECO with clock buffer, ``top_signoff_7``
     - +0.024
     - +0.062
     - clock buffer for the five event registers; slack, electrical and clocks pass

The layout is ``top_route/tkx_top_final_8.png``.

The whole run of record
-----------------------

The first whole run on ``top_final_8`` (``signoff run signoff/tkx_top.toml -j 6 --record``, after the partition's ``SIGNOFF PASS``) failed ``gatesim`` in the twelve runs of the second random start state, each at the first clock edge:

.. code-block:: text

   [4.0 ns] %Error: tkx_part_survivor_slots.sv:286: Assertion failed in tkx_tb.dut.u_u_part2.u_survivor_slots: survivor slot overflow at the copy of m

The bench drops ``rst_n`` at 1 ns so that the asynchronous resets see an edge, but in the netlist a flop of the reset synchronizer that starts at 0 passes no edge on, so the partitions' reset pipeline is cleared only by the first clock edge, and that edge still finds ``u_part2`` in its random state with its reset high.
The same seed had passed on ``top_final_6`` because the new netlist changed the random start values.
This is the simulator's event model at time zero, not the design, whose resets act on their level.
The bench now holds the design's assertions off for the first eight clock edges of the power-up reset (``$assertoff`` and ``$asserton`` in ``tb/tkx_tb.sv``), well inside the 156 ns that every run holds ``rst_n`` low at its start.
The run was stopped in its ``drc`` and started again as ``top_signoff_8``, the run of record:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 783 s
   PASS  lvs          11 of 11 items passed, 866 s
           note: black boxes, not checked inside: tkx_part (passed in build/signoff/tkx_part/report.json)
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 3642 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.024285 hold_slack_ns=0.061763 ...
   SIGNOFF PASS tkx_top: 31 passed; not applicable: frozen, rebuilt, record

Its ``drc`` takes the partitions as black boxes, kept whole near their edges, on the partition's passing run (``part_signoff_8``); its longest deck run held the latch-up rules (extra4, about an hour).
The pending rows for the top's ``levels``, ``lvs`` and ``drc`` are removed.

A weakness of the ECO script, found on reading it after these runs: it routes again the nets on cells that are new, resized or moved, but a net that only loses pins to an inserted buffer, such as ``clknet_1_1_1_clk_north_regs``, keeps its old wire to those pins.
On ``top_final_8`` the detailed router's first pass found 96 violations, and its later passes ended at none; sign-off's ``routing`` and ``lvs`` pass on the result.
The script should also route again every net whose pins changed; that has not been done, since it reruns the top's ECO and sign-off.

On the partition of ``part_final_8`` (``top_final_9``)
------------------------------------------------------

``top_final_9`` is the top's build inside ``make signoff`` on commit 387fab9 (``runs/make_signoff.rst``), from synthesis on the views of ``part_final_8`` (same outline, one row of core margin, diodes at the input ports, clock buffer and delay-cell swaps from the partition's ECO).
The floorplan, tree and routing scripts are those of ``top_final_8``; the ECO now comes from the shared ``flow/scripts/eco_mend.tcl``, skips the routing work when nothing misses, and routes again every net whose pins changed, which mends the weakness recorded above.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - tree, placement estimate at sign-off's scale
     - -0.029 (``u_registers/read_data[8]``)
     - +0.096
   * - route, nominal extraction
     - -0.100
     - +0.057
   * - ECO's own extraction at sign-off's scale, before
     - -0.277 (``u_registers/segments_q[25]``)
     - +0.038
   * - ECO, after its edits
     - +0.028
     - +0.038
   * - final, at sign-off's scale
     - +0.011
     - +0.038

.. code-block:: text

   eco: before, setup -0.277 ns, hold 0.038 ns
   eco: u_registers/_2628_ sg13g2_nand2_1 to sg13g2_nand2_2, u_registers/segments_q[25]$_DFFE_PN0P_/D at 0.028 ns
   eco: buffer beside u_registers/_2488_, u_registers/read_data[8]$_DFFE_PN0P_/D at 0.235 ns
   eco: 0 clock buffers, 0 delay cells made smaller, 9 gates sized up, 3 drive buffers, 0 delay cells, setup 0.028 ns, hold 0.038 ns
   eco: 61 nets to route again

No register's clock pin was over 150 ps, so no clock buffer was added.
The ECO's detailed route started at 345 violations and ended at none; global route had no overflow, and the route stage put 527 diodes beside the partitions' pins and the gates they drive.
The rerouted nets lost 17 ps between the ECO's estimate and the final extraction.
The layout is ``top_route/tkx_top_final_9.png``.

Its signoff run (``top_signoff_9``, in that make run) failed ``electrical`` on the hclk tree's root, and was stopped once the partition's figures and the top's other checks up to ``lvs`` had been read (all passed):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 249 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_hclk/X 16 (at most 8)

The tree stage's own log shows the cause: the tree builder made hclk two levels deep here (``Path depth 2 - 2``) where it had made it three on ``top_final_8`` (``3 - 3``), so its root drove all 16 leaf buffers.
Commit bcd00c7 adds a round to the top's ECO, after the mend, that gives the far half of an overloaded tree buffer's loads to a new buffer fed from the net one level up; ``make top-final`` then ran the ECO, final stage and GDS again (``top_final_10``):

.. code-block:: text

   eco: clock net clknet_0_hclk drives 16 loads, 8 of them move to a new buffer
   eco: clock buffer for 8 loads of clknet_0_hclk, fed from hclk, arrival 0.393 ns, was 0.526 ns
   eco: 1 fanout buffers, setup 0.028 ns, hold 0.038 ns
   eco: 3 nets to route again

The final stage read +0.011 ns setup and +0.038 ns hold again; outline and channels and the scan shift through all 18 chains pass on it.
The layout picture of ``top_final_9`` shows ``top_final_10`` as well, since one buffer is all that differs.

The whole run of record on ``top_final_10`` (``top_signoff_10``, ``signoff run signoff/tkx_top.toml -j 8``, after ``part_signoff_11``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 97 s
   PASS  lvs          11 of 11 items passed, 745 s
           note: black boxes, not checked inside: tkx_part (passed in .../signoff/tkx_part/report.json)
   PASS  drc          3 of 3 items passed, 3560 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tkx_top: 32 passed; not applicable: frozen, rebuilt

Setup +0.011 ns at slow, hold +0.043 ns, static drop 0.20%.
``signoff run signoff/tkx_top.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` on the same layout wrote the top's figures to ``runs/signoff.csv``, before the whole run's ``record`` check compared them.

The top in make run ``make_signoff_4`` (``top_final_11``) and the ECO's second pass (``top_final_12``)
-------------------------------------------------------------------------------------------------------

``make signoff`` from a clean checkout of ddb6c7d (``runs/make_signoff.rst``) built the top on ``part_final_9``, whose views differ from ``part_final_8``'s, and the top's placement, tree and route all came out differently.
Its tree stage's hold repair put delay cells on the read path into ``u_registers/read_data``, as the partition's had on ``tile_valid``, and the ECO started at -0.722 ns.
The mend then ran one round on the 20 worst endpoints of each group and left -0.201 ns on endpoints that its edits had moved; the final stage read -0.148 ns:

.. code-block:: text

   eco: before, setup -0.722 ns, hold 0.058 ns
   eco: clock buffer for 4 loads of clknet_1_1_1_clk_north_regs, fed from clknet_1_1_0_clk_north_regs, arrival 2.749 ns, was 2.896 ns
   eco: 1 clock buffers, 6 delay cells made smaller, 11 gates sized up, 2 drive buffers, 0 delay cells, setup -0.201 ns, hold 0.036 ns
   eco: 46 nets to route again
   == Setup, slow corner, extracted
   wns -0.148 ns, tns -0.355 ns
   u_registers/read_data[25]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.13    8.28   -0.15 (VIOLATED)

So the top of that make run could not pass, and the make run was stopped after the partition's build and own checks, with the partition's signoff run left running (``part_signoff_12``).
The picture of ``top_final_11`` is ``top_route/tkx_top_final_11.png``.

Four trials of the ECO stage alone on ``top_final_11``'s routed database, each followed by the final stage, found what the mend lacked:

.. list-table::
   :header-rows: 1

   * - trial
     - mend
     - ECO's estimate (ns)
     - final, at sign-off's scale (ns)
   * - top_eco_trial_1 (8 threads)
     - rounds on fresh misses, target 0.02 ns
     - +0.024
     - -0.030 (``u_registers/inserts_q[126]``)
   * - top_eco_trial_2 (6 threads)
     - rounds, target 0.05 ns
     - +0.069
     - -0.031 (``u_registers/inserts_q[126]``)
   * - top_eco_trial_3 (6 threads)
     - rounds, target 0.1 ns
     - +0.114
     - not run
   * - top_eco_trial_4 (6 threads)
     - rounds, target 0.05 ns, and a second pass on the first pass's routed result
     - +0.069, then +0.092
     - +0.088

Rounds on fresh misses cleared the misses that the first round's edits had moved (``eco: setup round 2, 7 misses, 4 edits, setup 0.038 ns``).
The loss from estimate to routed result comes from the clock buffer: the mend times its new net without wires, and the four useful-skew registers that it took (``u_registers/heap_op_q`` among them, hung high on the tree on purpose) were put at 2.749 ns where the routed buffer gives 2.92 ns.
Their chains into ``inserts_q`` then missed by 0.03 ns behind two hold delay cells of 0.59 and 0.77 ns, which the first pass had not seen as a miss:

.. code-block:: text

     4    0.04    0.04    0.25    2.92 ^ u_registers/eco_clock_09655/X (sg13g2_buf_16)
                  0.04    0.00    2.92 ^ u_registers/heap_op_q[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     1    0.00    0.05    0.59    3.81 ^ hold8199/X (sg13g2_dlygate4sd3_1)
     3    0.03    0.24    0.77    4.58 ^ hold8188/X (sg13g2_dlygate4sd3_1)
                                 -0.03   slack (VIOLATED)

A second pass of the mend on the routed result of the first times every net on its wires; it read the same -0.031 ns that the final stage of trial 2 had read, and mended it.
Commit 84326e5 makes the mend run in rounds, the top's target 0.05 ns, and the top's ECO a second pass (``flow/tkx_top/eco.tcl``).
``make top-final`` at that commit in the make run's clone reran the partition's ECO, which gave the same ``eco.odb`` (so its final stage, GDS and views stayed, and ``part_signoff_12`` still reads them), and then the top's ECO, final stage and GDS (``top_final_12``); ECO 430 s, final 61 s, GDS 13 s:

.. code-block:: text

   eco: setup round 1, 16 misses, 20 edits, setup -0.201 ns
   eco: setup round 2, 7 misses, 4 edits, setup 0.038 ns
   eco: setup round 3, 1 misses, 1 edits, setup 0.069 ns
   eco: 57 nets to route again
   eco: before, setup -0.031 ns, hold 0.062 ns
   eco: setup round 1, 5 misses, 6 edits, setup 0.092 ns
   eco: 16 nets to route again
   == Setup, slow corner, extracted
   wns 0.088 ns, tns 0.000 ns
   == Hold, fast corner, extracted
   wns 0.062 ns, tns 0.000 ns

Its ``6_final.odb`` is the same to the byte as trial 4's (SHA-256 ``15e8b69c...``), at eight threads against six.
No clock net was over the fanout limit this time, so the split did not run.
The picture is ``top_route/tkx_top_final_12.png``.

The whole run of record on ``top_final_12`` (``top_signoff_11``, ``signoff run signoff/tkx_top.toml -j 8``, after ``part_signoff_12`` and after the top's figures were recorded with the partition's report in place):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 166 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  lvs          11 of 11 items passed, 550 s
   PASS  drc          3 of 3 items passed, 2494 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tkx_top: 32 passed; not applicable: frozen, rebuilt

Setup +0.0879 ns at slow, as the final stage read (+0.088 ns), hold +0.0552 ns, static drop 0.22%, 102.0 mW with the partitions.

``make_signoff_5`` (``make_signoff.rst``) rebuilt ``top_final_12`` bit for bit from a clean checkout of 6e2446d in one unbroken run, and its whole run ``top_signoff_12`` is now the top's run of record: ``SIGNOFF PASS tkx_top: 32 passed``, the same setup, hold, drop and power figures, ``drc`` in 2,868 s.

Trace of the tree stage's hold cells on ``read_data``
------------------------------------------------------

``runs/top_route/trace_tree_hold_cells.tcl`` (read-only) loaded the top's tree database ``cts.odb`` of ``make_signoff_5`` (the same as ``top_final_12``'s), with the stage's placement estimate at sign-off's capacitance scale and the scan inputs free, as the stage's hold repair ran, and reported the paths through the two delay cells that the stage had put on the read path into ``u_registers/read_data[30]``:

.. code-block:: text

   trace: hold through u_registers/hold8414 at fast
   Startpoint: u_registers/drain_cycles_q[30]$_DFFE_PN0P_
        1    0.24    2.27 ^ u_registers/hold8414/X (sg13g2_dlygate4sd3_1)
        1    0.26    2.59 v u_registers/hold8415/X (sg13g2_dlygate4sd3_1)
                     0.63   slack (MET)
   trace: hold through u_registers/hold8415 at fast
   Startpoint: u_registers/segments_q[30]$_DFFE_PN0P_
                     0.39   slack (MET)
   trace: hold through u_registers/hold8414 at slow    1.79 slack (MET)
   trace: hold through u_registers/hold8415 at slow    1.13 slack (MET)
   trace: setup through u_registers/hold8414 at slow
   max_delay/setup group path delay
   u_registers/read_data[30]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.13    7.79    0.34 (MET)

The register's clock comes 0.51 ns after its sources' at the fast corner (the 0.55 ns that ``flow/tkx_top/clock.tcl`` gives the ``read_data`` registers for their setup), so the short paths from the status registers need delay.
Without the two cells, subtracting their delays, each of two branches of one fan-in cone had about 0.13 ns at the fast corner, short of the stage's hold margin of 0.2 ns, and each got a cell: ``hold8414`` on the ``drain_cycles_q`` branch and ``hold8415`` on the net that both branches share.
By the stage's own timing, ``hold8415`` alone clears both: the ``drain_cycles_q`` branch has 0.63 ns with both, so about 0.39 ns without ``hold8414``, nearly twice the margin.
``hold8414`` (0.57 ns at the slow corner) is therefore surplus, and it sits on the setup path from ``u_ahb/req_address`` (hclk) to ``read_data`` under its 8.474 ns maximum delay, which had +0.34 ns at this stage; once routed, the read path into ``read_data`` was the top's worst (``top_final_11``'s ECO began at -0.722 ns there; this trace did not time ``read_data[30]`` on the routed database).
That the repair pads each branch before it sees the other's cell is the reading of these reports, not a proof; the repair's order was not logged.
A pass after hold repair that takes out each delay cell whose removal keeps hold above the margin at both corners would remove such cells; it has not been written, and the ECO swaps them for smaller ones.

top_surplus_trial_1: the tree stage without the surplus hold cells
-------------------------------------------------------------------

A trial, not part of the flow: a copy of the checkout at 0fb3271 on a copy of ``make_signoff_5``'s build, with these lines added to ``flow/scripts/cts.tcl`` after its hold repair, ran the top's tree, route, ECO and final stages by hand with the same commands and eight threads:

.. code-block:: tcl

   if {[info exists ::env(TKX_TRIAL_SURPLUS)]} {
     source runs/top_route/trial_surplus_hold.tcl
     remove_surplus_hold_cells $hold_margin
   }

``runs/top_route/trial_surplus_hold.tcl`` looks at the hold cells on paths with less than 1 ns of setup slack (15 at this stage), and takes out each one whose removal keeps hold above the stage's margin at both corners, judged with an upper bound of its delay (0.35 ns fast, 0.80 ns slow) and timed again after each removal.
``remove_buffers`` refused the cells (RSZ-0097, as delay cells and as ``sg13g2_buf_1`` alike), so the script moves the loads to the input net in the database.
It removed the four surplus cells of the pattern traced above, one of each pair on the read path:

.. code-block:: text

   surplus: removed u_registers/hold8414 (sg13g2_dlygate4sd3_1), setup 0.463 ns, hold 0.651 ns fast and 1.714 ns slow with it
   surplus: removed u_registers/hold8406 (sg13g2_dlygate4sd3_1), setup 0.547 ns, hold 0.561 ns fast and 1.518 ns slow with it
   surplus: removed u_registers/hold8512 (sg13g2_dlygate4sd3_1), setup 0.765 ns, hold 0.650 ns fast and 1.744 ns slow with it
   surplus: removed u_registers/hold8425 (sg13g2_dlygate4sd3_1), setup 0.965 ns, hold 0.599 ns fast and 1.567 ns slow with it

Against ``make_signoff_5``'s top (``top_final_12``), stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - ``top_final_12``
     - ``top_surplus_trial_1``
   * - tree, setup and hold
     - -0.106 ns, +0.099 ns
     - -0.106 ns, +0.099 ns
   * - route, setup at the flow's nominal extraction
     - -0.204 ns
     - -0.030 ns
   * - ECO, setup before, at sign-off's scale
     - -0.722 ns
     - -0.182 ns
   * - ECO's first pass
     - 8 delay cells made smaller, 15 size-ups, 2 drive buffers, 1 clock buffer
     - 0 delay cells made smaller, 4 size-ups, 2 drive buffers, 1 clock buffer
   * - final stage, setup and hold
     - +0.088 ns (``read_data[18]``), +0.062 ns
     - +0.073 ns (``read_data[8]``), +0.057 ns

The surplus cells were most of what the routed top missed before its ECO: without them the ECO starts 0.54 ns closer and makes about a third of the edits.
The final figures do not improve, since the ECO mends either layout to above its 0.05 ns target and stops; the trial's top was not given to ``signoff``.
The flow was not changed this time: adopting the pass changes the tree stage at both levels and needs a new ``make signoff`` of about three hours.
The picture is ``top_route/tkx_top_surplus_trial_1.png``.

top_antenna_trial_1: diodes at the readout buffers' inputs
-----------------------------------------------------------

On ``top_final_12`` the strict antenna deck tolerated 10 items at 202.0 to 202.3, two gates at every layer from Metal3 up, inside the readout buffer ``u_merge/u_readout0/u_macro`` by its pin ``A_DIN[28]`` (net ``u_merge/net7024``, driven by ``u_merge/max_length7024`` and carrying no diode).
The SRAM's LEF carries no antenna area, so the router's check cannot see the gate behind the pin, and it passed the net.
This is the cause that the partition's abstract had at its input ports, where a diode now sits beside each gate that an input port drives.

The top now treats the SRAM macros' input pins the same way (``flow/tkx_top/route.tcl``): before global routing, a diode is put beside each input pin that a logic cell drives, 21 um out from the macro's edge on the side of the pin to clear its halo, which has no rows, and is legalized with the partitions' diodes.
Pins held by a tie cell get none, since each has a tie of its own within 55 um, whose diffusion (0.30 or 0.39 um2) protects the gate.
The two readout buffers are the top's only SRAMs and have 564 connected input pins, 446 of them tied, so 118 diodes were placed, the farthest 53 um from its pin after legalization.
The partition is unchanged, since the strict deck finds no item in it.
A run-time copy of the SRAM's LEF with antenna areas was not taken: the gate area behind each pin is not published, and a guessed value that is too large would hide the fault again.
The ECO does not count the diodes as clock loads; note that a hold delay cell put ahead of a macro pin would leave that pin's diode on the driver's net, which did not occur here (0 delay cells).

``make top-final`` with ``NUM_CORES=4`` on a copy of ``make_signoff_5``'s build reran only the route, ECO, final and GDS stages (synthesis, placement and the tree were not rerun), in 856, 429, 52 and 10 s.
The route stage placed the 118 diodes beside the 527 of the partitions, and the router's own repair added 30 more:

.. code-block:: text

   route: 527 diodes beside the partitions' pins and the gates they drive
   route: 118 diodes beside the macros' input pins
   global route overflow: 0
   detailed route violations: 0
   [INFO ANT-0002] Found 0 net violations.

``scripts/check_strict_antenna.sh build/tkx_top/6_final.gds tkx_top`` then found no item at all (1,225 s, four threads):

.. code-block:: text

   strict_antenna: read build/strict_antenna/tkx_top/report.lyrdb: top cell tkx_top, 31 rules, 0 items
   STRICT ANTENNA PASS: no violation, 0 tolerated (ratio up to 220 against 200)

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_final_12``
     - ``top_antenna_trial_1``
   * - strict antenna deck
     - 10 items tolerated, worst 202.3
     - no item
   * - route, setup and hold at the nominal extraction
     - -0.204 ns, +0.039 ns
     - +0.050 ns, +0.033 ns
   * - ECO, setup before its first and second pass
     - -0.722 ns, -0.031 ns
     - -0.159 ns, +0.003 ns
   * - final, setup at slow and fast
     - +0.088 ns, +0.804 ns
     - +0.068 ns, +0.804 ns
   * - final, hold at fast and slow
     - +0.062 ns, +0.245 ns
     - +0.056 ns, +0.230 ns
   * - readout buffers' inputs, setup at slow and hold at fast
     - +1.179 ns, +0.196 ns
     - +1.026 ns, +0.190 ns

The worst setup path is ``u_registers/read_data[18]`` in both, far from the SRAMs, and the ECO mends to its target of 0.05 ns and stops, so the 20 ps between the two final figures comes from the new route rather than from the diodes.
The SRAMs' inputs keep over 1 ns of setup and 0.19 ns of hold.
The slow-corner hold, the fast-corner setup and the inputs' slacks were read with a session of their own on each ``6_final.odb`` and its scaled SPEFs.
The picture is ``top_route/tkx_top_antenna_trial_1.png``.
The trial has not been given to ``signoff``, and ``top_final_12`` stays the layout of record until the next ``make signoff``.

Trace of the tree stage's hold cells on ``inserts_q``
------------------------------------------------------

``top_final_11``'s second ECO pass began on the carry chain from ``u_registers/heap_op_q[3]`` to ``inserts_q[126]`` behind two delay cells.
``runs/top_route/trace_inserts_hold_cells.tcl`` (read-only) loaded ``make_signoff_5``'s tree database as the trace above did, found the delay cells on the worst setup path into ``inserts_q[126]`` and reported the worst hold path through each:

.. code-block:: text

   trace: setup into u_registers/inserts_q[126]$_DFF_PN0_/D at slow: 0.328 ns
        0.123    3.335 ^ u_registers/heap_op_q[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     1    0.587    4.320 ^ hold8199/X (sg13g2_dlygate4sd3_1)
     3    0.744    5.064 ^ hold8188/X (sg13g2_dlygate4sd3_1)
   trace: hold cells on it: hold8188 hold8199
   trace: hold through hold8188 at fast
   Startpoint: u_registers/heap_op_q[3]$_DFF_PN0_
   Endpoint: merge_done_q$_DFF_PN0_
      0.086    1.513 ^ u_registers/heap_op_q[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      0.231    1.904 ^ hold8199/X (sg13g2_dlygate4sd3_1)
      0.282    2.187 ^ hold8188/X (sg13g2_dlygate4sd3_1)
      0.004    2.182 ^ merge_done_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
               0.217   slack (MET)

``heap_op_q`` is clocked 0.6 ns ahead of the registers' mean for its counters' setup (``flow/tkx_top/clock.tcl``), so its short paths need delay.
The worst path through the two cells is the scan hop into ``merge_done_q/SCD``, clocked 0.67 ns later at the fast corner, which needs about 0.5 ns, and both cells are needed for it: without ``hold8188`` it would have about -0.07 ns.
Hold repair put them on the register's output, ahead of all three loads of ``hold8188``, so the carry chain into ``inserts_q`` carries 1.33 ns of delay at the slow corner.
The chain's first gate needs most of it too: the worst hold path through ``u_registers/_1675_/A`` (setup +0.328 ns) goes to the counter's low bit ``inserts_q[97]`` with +0.362 ns, which would be about -0.15 ns without both cells (read on the same database with the scan inputs free).
Unlike the ``read_data`` pair, neither cell is surplus and no load can move ahead of them.
The cost is the useful skew's: ``inserts_q[126]`` met by +0.33 ns at the tree stage and missed by 0.05 ns once routed at sign-off's scale (``make_signoff_5``), within the 0.17 ns that the routed top may miss before its ECO.

The tree stage's hold step at the top (``top_hold_trial_2``, ``top_hold_trial_3``)
----------------------------------------------------------------------------------

The tree stage (``flow/scripts/cts.tcl``) now ends its hold repair, at both levels, by moving each load within 1 ns of setup off the delay cells ahead of it, as many in a row as its hold slack allows at both corners (each cell's own delay counted a quarter high), and by removing the cells left without loads.
It replaces ``top_surplus_trial_1``'s script, which removed whole cells only and has left the repository; a load-by-load move also covers a cell whose other loads still need it.
The top keeps the placement estimate for hold (``estimates_1``, ``part_closure.rst``).
On ``make_signoff_5``'s placement the step moved the same four loads as the trial and took out the same four cells.
``top_hold_trial_2`` ran the top's tree, route and ECO stages by hand with it, at four threads, on ``make_signoff_5``'s placement and partition views:

.. code-block:: text

   cts: took out u_registers/hold8414
   cts: moved u_registers/_2190_/A1 ahead of its delay cells, setup 0.463 ns
   cts: hold repair finished; 4 loads within 1 ns of setup moved ahead of delay cells, 4 cells taken out
   eco: before, setup -0.182 ns, hold 0.057 ns
   eco: u_registers/wire7530 sg13g2_buf_8 to sg13g2_buf_16, u_registers/read_data[13]$_DFFE_PN0P_/D at -0.176 ns
   eco: setup round 1, 4 misses, 6 edits, setup 0.060 ns

Its worst path before the ECO starts at the readout buffer ``u_merge/u_readout1/u_macro``: 5.48 ns of access from a clock 0.64 ns ahead of the registers, then 2.9 ns through eleven cells along the north strip into ``u_registers/read_data[13]``.
The tree stage's own estimate already had it at -0.106 ns, where setup repair stopped (RSZ-0062), and routing took 0.08 ns more.
The readout buffers' inputs had 1.1 ns of setup to spare at sign-off's scale, so ``flow/tkx_top/clock.tcl`` now clocks them 0.8 ns ahead of the registers rather than the stock 0.5 ns.
``top_hold_trial_3`` adds that to ``top_hold_trial_2``.
No ``read_data`` path was left among the misses before its ECO, but the counters of the north strip came out worse in its route, and its worst figure is ``u_registers/drain_count_q[29]``:

.. code-block:: text

   eco: before, setup -0.222 ns, hold 0.059 ns
   eco: u_registers/_2741_ sg13g2_nand2_1 to sg13g2_nand2_2, u_registers/drain_count_q[29]$_DFFE_PN0P_/D at -0.064 ns
   eco: setup round 1, 7 misses, 5 edits, setup 0.066 ns
   eco: 1 clock buffers, 1 delay cells made smaller, 4 gates sized up, 0 drive buffers, 0 delay cells, setup 0.066 ns, hold 0.020 ns

.. list-table:: The top before its ECO, at sign-off's scale
   :header-rows: 1

   * - run
     - route stage, nominal
     - setup before the ECO
     - hold before the ECO
     - first pass's edits
   * - ``make_signoff_5``
     - -0.204 ns
     - -0.722 ns (tns -2.308 ns, 13 failing)
     - +0.058 ns
     - 1 clock buffer, 8 delay cells made smaller, 15 size-ups, 2 drive buffers
   * - ``top_antenna_trial_1`` (diodes only)
     - +0.050 ns
     - -0.159 ns
     -
     - (``top_route.rst`` above)
   * - ``top_hold_trial_2``
     - -0.030 ns
     - -0.182 ns, 4 failing
     - +0.057 ns
     - 1 clock buffer, 4 size-ups, 2 drive buffers
   * - ``top_hold_trial_3``
     - +0.164 ns
     - -0.222 ns, 7 failing
     - +0.059 ns
     - 1 clock buffer, 1 delay cell made smaller, 4 size-ups

The top misses the 0.17 ns that its routed database may miss before the ECO in each run, by 0.01 to 0.05 ns.
What remains is the north strip's: the ``u_registers`` read mux and its counters run 1.5 mm along a strip a few rows tall, their routed wires carry 19% more capacitance than the placement estimate gives (``u_registers``' nets, ``estimates_1``), and sign-off's 12% scale on top of that moves them 0.39 ns between the route stage's nominal figure and the ECO's (``top_hold_trial_3``).
The tree stage's repair cannot see that capacitance, and the ECO mends the last few paths.
``top_antenna_trial_1``'s route, with the old tree stage and the same delay cells as ``make_signoff_5``, began its ECO at -0.159 ns, so the figure moves by several tenths of a nanosecond with the route alone.
``top_hold_trial_3``'s final stage read +0.030 ns at slow (``u_registers/drain_cycles_q[29]``) and +0.052 ns hold at fast; its ECO's second pass had read +0.056 ns before routing its two nets again.
The picture is ``top_route/tkx_top_hold_trial_3.png``.
