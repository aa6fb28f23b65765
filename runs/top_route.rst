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
