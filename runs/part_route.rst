Partition routing and sign-off
==============================

Runs ``part_place_7`` to ``part_final_2`` and ``part_signoff_1``: ``make part-final part-abstract`` (placement, clock tree, ``flow/scripts/route.tcl``, ``flow/scripts/eco.tcl``, ``flow/scripts/final.tcl`` and the GDS), eight threads, then ``signoff run signoff/tkx_part.toml``.
The flow's own timing after routing reads the platform's nominal extraction rules; sign-off extracts the slow corner with 12% more capacitance.

A buffer removal that stripped the design
-----------------------------------------

Moving ``ctl_advance`` and ``ctl_column_done`` to the east edge brought rebuffer cells inside ``u_heap/g_unit[2]`` into the chain removal.
Their names hold brackets, ``get_cells`` read them as patterns and matched nothing, and ``remove_buffers`` with no match removes every buffer in the design:

.. code-block:: text

   [WARNING STA-0349] instance 'u_heap/g_unit\\[3\\].u_select/rebuffer25344' not found.
   [INFO RSZ-0026] Removed 7139 buffers.
   wns -8.648 ns, tns -5557.510 ns

``part_place_7`` was discarded.
The removal now looks each cell up on its own, stops on a cell that it cannot find, and hands the objects to the resizer.
``part_place_8`` placed at -0.079 ns, and ``part_cts_5`` reached -0.056 ns with hold met and 52% utilization.

Routing
-------

``part_route_1`` routed with no overflow and no violation in 500 s (3.5 GB).
Global-route antenna repair (five rounds, ratio margin 30) left four nets that the detailed wires break, and sign-off found them on Metal3 with ratios of 226 to 303 against 200.
The stage now checks antennas after detailed routing and repairs and routes again, up to three rounds.
``part_route_2`` needed one round and ended with no antenna and no routing violation, in 664 s.

What ``part_signoff_1`` found
-----------------------------

``part_signoff_1`` ran every check on ``part_final_1`` and failed eight:

.. code-block:: text

   FAIL  antenna      4 nets break an antenna rule ... (ratio 303.00, at most 200.00)
   FAIL  routing      rules/Min_Area/Metal2: 8031 ...
   FAIL  electrical   capacitance ... u_high/A_DOUT[9] 86.43 fF (at most 64); port_buffers: scan_out[0] to scan_out[3]
   FAIL  slack        setup/func/slow_1p08V_125C: -0.96508 ns ... to u_heap/level2[182]$_DFFE_PN0P_/D; 401 of 5787 endpoints miss
   FAIL  gatesim      fails from ones: ... tkx_drain_merge: partition 0 assembles an entry over its head
   ERROR drc, lvs     there is no file build/tkx_part/6_final.gds
   ERROR record       runs/signoff.csv has no row for tkx_part

Each had its own cause:

- Min_Area: the final stage extracted before it wrote the database, and extraction drops the router's patches. Route, ECO and final stages now write first.
- antenna: as above.
- port_buffers: the stitched chains drove their scan output ports straight from the last flop. Stitching now puts a buffer beside each scan output.
- capacitance: the 512x32 SRAMs' outputs drive more than their 64 fF after routing. The ECO's repair of slews and loads is meant for these.
- gatesim: with every flop starting at one, the top's reset synchronizers, simulated as RTL, saw no falling edge on ``rst_n``, which the bench held low from time zero. The bench now starts both resets high and drops them at 1 ns.
- drc and lvs: a stage rerun had deleted the GDS while the run read it.
- slack: see below.

Setup after routing
-------------------

The worst paths run inside the heap's select units, through cells that placement left small on long wires (a ``sg13g2_nand3_1`` taking 1.57 ns at the slow corner).
The ECO stage repairs setup on the routed database from the route stage's extraction, with a margin of 0.4 ns for sign-off's heavier corner, and routes the touched nets again.
In ``part_eco_1`` it sized and buffered almost nothing: the resizer cannot rebuild nets whose parasitics come from a SPEF (RSZ-0075, ``makeBufferedNet failed``), and setup moved only from -0.672 to -0.603 ns.
Letting cells change footprint made no difference.

``part_eco_2`` estimates from a fresh global route over the routed design instead.
A trial in a scratch session took the global-route estimate from -0.838 to -0.153 ns, and the stage routed 2,320 nets again with no violation and no antenna left.
Sign-off did not follow: ``part_signoff_3`` reads -1.142 ns on ``part_final_3``, against -0.965 ns before any ECO, though 257 endpoints miss rather than 401:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -1.1424 ns (at least 0), u_heap/g_unit[2].g_forward.forward_left$_DFF_PN0_/Q
                      to u_heap/level2[76]$_DFFE_PN0P_/D; 257 of 5787 endpoints miss, by 195.3 ns in all

The global route's estimate does not predict the detailed wires of the heap's select units well enough to repair them after routing.
The path met after placement and lost about 1.1 ns through the tree and routing, so the next pass repairs it with a margin before routing, where the estimate held.
The 512x32 SRAMs' outputs still drive up to 82 fF against their 64 fF (``electrical``), since the ECO's repair of loads did not buffer them either.

Every other check of ``part_signoff_3`` passed (27 in all), among them ``drc`` (in 7,196 s), ``lvs``, ``antenna``, ``routing``, ``ir``, ``gatesim`` on the final netlist, ``crossings`` and ``mutants``; hold is met at +0.036 ns.
It was run with ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL tkx_part (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - utilization
   * - ``part_place_8``
     - -0.079
     - -1.455
     - (ideal clocks)
     -
     -
     - 50%
   * - ``part_cts_5``
     - -0.056
     - -0.057
     - +0.046
     -
     -
     - 52%
   * - ``part_route_1``
     - -0.832 (global-route estimate)
     - -149.2
     - -0.157
     - 0
     - 0
     - 52%
   * - ``part_final_1``
     - -0.487 (nominal extraction)
     - -56.1
     - +0.039
     - 0
     - 0
     - 52%
   * - ``part_signoff_1``
     - -0.965 (sign-off, slow corner)
     - -185.1
     - +0.046
     - 0
     - 8,031 Min_Area, 7 Metal2 spacing (routing check)
     - 52%
   * - ``part_final_2``
     - -0.655 (nominal extraction)
     - -73.0
     - +0.051
     - 0
     - 0
     - 52%
   * - ``part_eco_2``, ``part_final_3``
     - -0.665 (nominal extraction)
     - -86.8
     - +0.033
     - 0
     - 0
     - 52%
   * - ``part_signoff_3``
     - -1.142 (sign-off, slow corner)
     - -195.3
     - +0.036
     - 0
     - 0 (signoff ``drc`` passed)
     - 52%

The picture of ``part_final_3`` is ``part_route/tkx_part_final.png``.
