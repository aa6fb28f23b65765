Release 1.4
===========

Release 1.4 of Delaine-TKX is commit 175b590, signed off by ``make_signoff_14``: one ``make signoff`` from a clean checkout, in which both levels end in ``SIGNOFF PASS`` under the release bars and every own check passes and catches its planted faults.
It mends two faults of the top's register interface and lays the top out again from synthesis on the partition's unchanged views.
The partition's RTL and layout do not change.

Sign-off
--------

``make_signoff_14``
~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 175b590, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from 17:59 to 21:00 UTC (3 hours 1 minute), with no step by hand, beside the working build's top sign-off run ``top_signoff_24`` for its first hour and the CI run of the same commit for 20 minutes (``.ci/run``: 27 passed).
Both levels were built from synthesis to the byte as the working build's ``part_final_11`` and ``top_final_27``, and the committed views equal the built ones.
Its whole sign-off runs are ``part_signoff_23`` and ``top_signoff_25``:

.. code-block:: text

   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels
   PASS  slack        39 of 39 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 58 s
   PASS  power        4 of 4 items passed, 190 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1827 s
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen

   pass  build-part (3611 s)
   pass  build-top (3057 s)
   pass  part-floorplan-targets (2 s)
   pass  top-outline (1 s)
   pass  top-outline-fails-on-bad-input (0 s)
   pass  part-scan-shift (17 s)
   pass  top-scan-shift (294 s)
   pass  top-scan-shift-fails-on-bad-input (306 s)
   pass  part-strict-antenna (531 s)
   pass  strict-antenna-fails-on-bad-input (10 s)
   pass  top-timing-model (4 s)
   pass  timing-model-fails-on-bad-input (10 s)
   pass  part-timing-model (9 s)
   pass  part-timing-model-fails-on-bad-input (19 s)
   pass  fill-parasitics (146 s)
   pass  fill-timing (479 s)
   pass  fill-timing-fails-on-bad-input (3 s)
   pass  view-supply (14 s)
   pass  view-supply-fails-on-bad-input (13 s)
   pass  reset-x (6 s)
   pass  reset-x-fails-on-bad-input (6 s)
   pass  current-density-fails-on-bad-input (78 s)
   pass  signoff-tkx_part (5005 s)
   pass  part-current-density (21 s)
   pass  top-strict-antenna (1187 s)
   pass  signoff-tkx_top (1922 s)
   pass  flat-timing (207 s)
   pass  flat-timing-fails-on-bad-input (105 s)
   pass  top-current-density (18 s)
   signoff_checks: 29 passed, 0 failed

The figures: setup +0.187 ns at the partition and +0.365 ns at the top, hold +0.018 ns and +0.031 ns, 20.04 mW and 103.72 mW (each partition counted with its own run), static drop 0.14% on VDD and 0.07% on VSS at the partition and 0.33% on VDD and 0.28% on VSS at the top (the ``ir`` logs), mutant scores 28 of 30 and 15 of 20 at the partition and 29 of 30 and 19 of 20 at the top, and coverage 99.53% of lines and 99.44% of branches at the top.
Flat timing reads +0.336 ns setup at slow, +0.018 ns hold at fast and +0.145 ns hold across the partitions' edges.
With the fill held at ground the top keeps +0.037 ns setup at slow, top and flat, and the partition +0.099 ns setup and +0.011 ns hold (the same table as ``fill_timing_3``).
The strict antenna deck finds no item at either level, and the grid's current density is at most 27.46% of Metal1's limit at the partition and 95.56% at the top, both on pin-to-rail links judged at Metal1's narrowest width (18.10% and 63.69% on drawn shapes).

The working build
~~~~~~~~~~~~~~~~~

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

The top's strict antenna deck, run afterwards on the same GDS with four threads, found no item in 1,230 s.
The current density check could not run, since it took the solver's links from cell pins to rails for segments off the layout; it was mended and passes on ``top_signoff_23``'s currents (``own_checks.rst``, ``current_density_1``).

``scripts/fill_timing.sh`` failed: with the fill held at ground in the extraction, the top's setup at slow fell from +0.041 ns to -0.280 ns, and flat the same, on the merge's write data to ``u_merge/u_readout1/u_macro/A_DIN[10]`` through three ``sg13g2_buf_1`` over long wires, whose slews reach 0.70 ns.
Release 1.3's top fell from +0.476 ns to +0.342 ns there.
The bound overstates each net's capacitance, but it is the project's stand-in for an extraction that sees the fill, so ``top_final_26`` could not be released.

``top_final_27``
~~~~~~~~~~~~~~~~~~

The top's ECO now mends setup to 0.35 ns at slow in up to six rounds (``top_route.rst``), and ``top_final_27`` is ``top_final_26``'s ECO stage run again with it; no other stage ran.
Its final stage reads +0.365 ns setup at slow and +0.024 ns hold at fast.
In the same working build, with the same commands:

.. code-block:: text

   signoff run signoff/tkx_top.toml --only size,placement,routing,power,slack,exceptions,constrained --record -j 8
     setup_slack_ns=0.36541 hold_slack_ns=0.030794 power_mw=103.72 wire_length_um=1.7207e+06
   signoff run signoff/tkx_top.toml --release -j 4 (top_signoff_24)
     PASS  electrical   19 of 19 items passed, 123 s
     PASS  slack        39 of 39 items passed, 123 s
     PASS  ir           2 of 2 items passed, 1003 s
     PASS  gatesim      24 of 24 items passed, 1167 s
     PASS  mutants      2 of 2 items passed, 1527 s
     PASS  drc          3 of 3 items passed, 1923 s
     PASS  faults       9 of 9 items passed, 138 s
     PASS  record       33 of 33 items passed, 0 s
     SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen
   pass  top-outline
   pass  top-timing-model: PASS 3592 comparisons
   pass  view-supply: both levels PASS at slow, typ and fast
   pass  fill-timing (fill_timing_3): FILL TIMING PASS, top and flat +0.037 ns at slow with the fill bound
   pass  top-strict-antenna: STRICT ANTENNA PASS, no item, 1,223 s at four threads
   pass  flat-timing: FLAT TIMING PASS, +0.336 ns setup at slow, +0.018 ns hold at fast, +0.145 ns hold across the partitions' edges
   pass  top-current-density: CURRENT DENSITY PASS, Metal1 95.56% of its limit at worst, 63.69% on drawn shapes, no stray segment

``top_signoff_24`` reads 103.72 mW, static drop 0.33% on VDD and 0.28% on VSS (the ``ir`` logs), and mutant scores 29 of 30 and 19 of 20.
The worst Metal1 figure of the current density check is the pin-to-rail link of ``u_merge/u_readout1/place5830``, a ``sg13g2_buf_16`` that the ECO sized up, judged at Metal1's narrowest width.
The top's scan shift check and the planted faults of these checks ran in ``make_signoff_14``, not here.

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
   * - ``flow/scripts/eco_mend.tcl`` puts a buffer beside each driver over its capacitance limit where a level sets ``eco_capacitance_mend``, which the top does.
     - ``top_final_25`` failed ``electrical`` on the readout buffers' write strobe, 374.7 fF against 300 fF, with its slew within limit (``top_signoff_22``).
     - ``top_route.rst``
   * - The top's ECO mends setup to 0.35 ns at slow in up to six rounds (``flow/tkx_top/eco.tcl``), in place of 0.05 ns in four.
     - With the fill held at ground, ``top_final_26`` fell from +0.041 ns to -0.280 ns on 21 endpoints of the merge (``fill_timing.sh``).
     - ``top_route.rst``, ``fill_timing.rst``
   * - ``scripts/check_current_density.py`` stops on stray segments, with an end on no shape of their net, in place of segments that no one shape holds, and its fault run moves the layout by 1.26 um.
     - It could not run on the top, whose 94,955 pin-to-rail links were taken for segments off the layout.
     - ``own_checks.rst``

Checksums
---------

``make_signoff_14``'s ``build/views.sha256`` gives the large views, which are not committed:

.. code-block:: text

   a493ef9d0d53569a4268b7b2b2b9cecc712bc4160ffacfc839ca50cee31ebb2f  tkx_part/6_final.odb
   29a427c7fec56631c7fcb03d6e7fc7f928af03e85bd56b6bb3b90b0766e290ee  tkx_part/6_final.gds
   398bad81715c61ff8369f2fd15dbfb1da75b995e0b3127625bfc14446f54c7f4  tkx_part/6_final.def
   5f80fe1d3c6f3903c2cc429e87434e0653221d0e7622acb8146e225005893b00  tkx_part/6_final.v
   00fd122749577a7907418b2728afa716f9b01e03cac8986e2bf504979184a5f8  tkx_part/6_final_pg.v
   fb9e3181abbd42d661fde62cac95072ef7b6df20931ff7206d42d2705b0e6fd9  tkx_part/6_final_slow.spef
   fe92bb687efeb8a326e73ac0ccd0cbc334527e887545b3a44f450a4d65fa0035  tkx_part/6_final_fast.spef
   2f934c2f8aa8de4eb349df5f225dd67770a70baf691b9910dc4706c5225873d6  tkx_top/6_final.odb
   608284dd09e7e61a031660acd5b3894764306a89eca58d1d651dad1c48f550cb  tkx_top/6_final.gds
   dc3b20d304ed8d1db702a511ee14601fdc9afccefe3f94e7d893933a2b6d2e1d  tkx_top/6_final.def
   97a31ebf273690bc13e1ecfdcf1b0d71b67852676d75dd74fa5d23ccb481bdb1  tkx_top/6_final.v
   f88e27978de0a647d80bde463ac3bfa3eb7ee6972065c20c58d00eaec2eadc88  tkx_top/6_final_pg.v
   865fddd3ab3cdeb52e9ec6454463453798ebffef30b76012fda5f3009c581bd1  tkx_top/6_final_slow.spef
   887ecf5fafacb959609fc887d84777863a7bc0111a4c48bfdfb0e89ccfd138c1  tkx_top/6_final_fast.spef

The partition's files are release 1.3's.
The committed views in ``views/`` equal the built ones under ``build/<level>/abstract``, which ``signoff``'s ``rebuilt`` check holds at both levels.
The top's files equal, to the byte, those of the working build in which ``top_final_27`` was made.
