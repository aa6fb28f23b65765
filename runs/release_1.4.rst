Release 1.4
===========

Release 1.4 of Delaine-TKX is in progress. Both levels end in ``SIGNOFF PASS`` under the release bars, but two of the top's own checks do not pass, so it is not released.
It mends two faults of the top's register interface and lays the top out again from synthesis on the partition's unchanged views.
The partition's RTL and layout do not change.

Sign-off
--------

Both levels were built from the sources in an empty build folder at eight threads, in the same environment as ``make signoff`` (``env -i``, an empty home folder), with the steps of ``scripts/signoff_checks.sh`` run one by one as the top's layout came together.
The partition came out byte-equal to release 1.3 (``part_closure.rst``, ``part_signoff_22``), and the top is ``top_final_25`` (``top_route.rst``).

``part_signoff_22`` ended in ``SIGNOFF PASS tkx_part: 32 passed``, with the figures of ``part_signoff_21``, and every own check of the partition passed and caught its planted fault: current density (and its fault), floorplan targets, scan shift, timing models (and the fault), strict antenna (and the bare-gate fault) and the reset simulation (and its fault).

``top_signoff_22`` is ``signoff run signoff/tkx_top.toml --release -j 8`` on ``top_final_25``, started at 14:50 UTC, with a ``--only size,placement,routing,power,slack,exceptions,constrained --record`` run beside it that wrote the top's figures to ``runs/signoff.csv``.
It failed ``electrical`` on one pin, which the ECO passed since its slew was within limit:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 78 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_merge/u_readout1/_09_/Y 374.7 fF (at most 300)
   PASS  slack        39 of 39 items passed, 78 s
   PASS  power        4 of 4 items passed, 258 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  routing      6 of 6 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1981 s
   PASS  faults       9 of 9 items passed, 110 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF FAIL tkx_top (not signed off): 32 passed; failed: electrical; not applicable: frozen

Setup is +0.035 ns at slow and hold +0.031 ns, and the power 103.72 mW with each partition's 20.04 mW.
``gatesim`` ran every bench run, the two new sweeps among them, on the top's synthesized and final netlists.
The ECO now buffers every driver over its capacitance limit at the top (``top_route.rst``), and the top was built again as ``top_final_26``, whose views are the committed ones.
``top_signoff_23`` is the same command on ``top_final_26``, started at 15:52 UTC, again beside a ``--record`` run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 84 s
   PASS  slack        39 of 39 items passed, 85 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  ir           2 of 2 items passed, 735 s
   PASS  lvs          11 of 11 items passed, 815 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  faults       9 of 9 items passed, 106 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen

Setup is +0.041 ns at slow and hold +0.031 ns, power 103.72 mW, static drop 0.33% on VSS and 0.28% on VDD, and the mutant scores 29 of 30 and 19 of 20.

The top's own checks of ``scripts/signoff_checks.sh`` ran on ``top_final_26`` with the same commands:

.. code-block:: text

   pass  top-outline, top-outline-fails-on-bad-input
   pass  top-scan-shift (357 s), top-scan-shift-fails-on-bad-input (392 s)
   pass  top-timing-model (6 s), timing-model-fails-on-bad-input (11 s)
   pass  fill-parasitics (168 s)
   FAIL  fill-timing (562 s): FILL TIMING FAIL: 2 slack(s) below zero with fill
   pass  fill-timing-fails-on-bad-input (4 s)
   pass  view-supply (14 s), view-supply-fails-on-bad-input (14 s)
   pass  flat-timing: FLAT TIMING PASS; flat-timing-fails-on-bad-input: FLAT TIMING FAULTS: all 2 caught
   FAIL  top-current-density: COULD NOT RUN: 94955 of 938568 segments on Metal1 lie on no shape of their net

The top's strict antenna deck had not finished when the session ended, and is not run.
Why the current density check finds Metal1 segments on no shape of their net at the top was not looked into; it last ran on the top in release 1.2, before the decap rows and the fill.

``scripts/fill_timing.sh`` fails: with the fill held at ground in the extraction, the top's setup at slow falls from +0.041 ns to -0.280 ns, and flat the same, on the merge's write data to ``u_merge/u_readout1/u_macro/A_DIN[10]`` through three ``sg13g2_buf_1`` over long wires, whose slews reach 0.70 ns.
Release 1.3's top fell from +0.476 ns to +0.342 ns there.
The bound overstates each net's capacitance, but it is the project's stand-in for an extraction that sees the fill, so the top is not ready for release.

Changes since release 1.3
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - ``tkx_ahb_slave`` registers every address phase that the bus completes, in flops without reset, also in the two cycles in which the fabric reset synchronizer still holds the slave in reset, and holds a phase that comes before the slave has settled; the first settled cycle decodes it as issued.
     - On a bus with other slaves ``ahb_hready`` can be high while the slave holds ``ahb_hreadyout`` low after ``hresetn``. A transfer in the first cycle was lost (a read returned 0 with OKAY, a write was dropped), and in the next two a core-side read was refused with ERROR and ``FABRIC_STATUS`` read the core as in reset.
     - ``bench.rst`` (Transfers at the fabric reset's end)
   * - ``tkx_core_registers`` loads ``read_data_q`` without reset.
     - A core read cut by ``rst_n`` while its acknowledge crossed ended with OKAY and 0, since the core reset cleared the word that the fabric was about to take.
     - ``bench.rst`` (Reads cut by the core reset)
   * - The bench's ``resets`` run adds both sweeps, on a shared bus for the first, and a read cut by ``rst_n`` that ends OKAY must return the value read. Two new ``[[fault]]`` entries put each defect back.
     - Each sweep fails on release 1.3's RTL (17 of 56 early transfers, 12 of 35 cut reads) and passes on release 1.4's.
     - ``bench.rst``
   * - ``flow/scripts/place.tcl`` moves every tie cell onto its load's pin after global placement, where a level sets ``ties_beside_loads``, which the top does.
     - The floorplan makes its region groups before the ties, so global placement kept ties out of the exclusive regions, and on the new netlist their wires overflowed global routing in the north strip (``top_final_23``, ``top_final_24``).
     - ``top_route.rst``
   * - The specification and the interface state the drain bound with the survivors still owed to a heap at ``west_last`` and eleven behaviours at the ports and registers. The comment above ``ABC_AREA`` in both levels' ``config.mk`` says that it selects the ABC area script.
     - The bound was exceeded at 8 tile rows, and the documents left the behaviours open or stated them two ways. The comment said the opposite of what the setting does.
     - the documents
