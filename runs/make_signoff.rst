make signoff
============

``make signoff`` (``scripts/signoff_checks.sh``) builds both levels, runs ``signoff run`` on the partition and then the top with every check, and runs every own check with its planted fault.
``make_signoff_5`` is the one unbroken run on the commit whose flow and sources the README's figures come from.
Each run below was started as CI starts its runs: a fresh clone of the commit, ``build/`` a link to an empty folder outside it, ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and ``THREADS=8``.
The flow's stages run at eight threads in every case.

make_signoff_1: commit cda53da, from a clean checkout
-----------------------------------------------------

The flow of the runs of record ``part_final_7`` and ``top_final_8``, with the earlier script, which runs everything one after another.
Both levels came out bit for bit the same as the layouts of record: ``6_final.odb`` of the partition (``a65fd5d2...``) and of the top (``1b860676...``) have the same SHA-256 as those built by hand, and so do the partition's tree database and Liberty views; only the GDS files differ, in their time stamps.
Stage times, in seconds: partition synthesis 48, placement 196, tree 310, route 827, final 91; top synthesis 27, placement 89, tree 229, route 856, ECO 326, final 63.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8362 s
   SIGNOFF PASS tkx_part: 30 passed; not applicable: frozen, rebuilt, levels, goals

The partition's run took longer than ``part_signoff_8`` since it ran at a lower priority beside the runs below.
The whole make run ended with the two own-check misses that this layout was known to have, and every other check passing:

.. code-block:: text

   pass  build-part (1550 s)
   pass  build-top (1614 s)
   pass  signoff-tkx_part (8372 s)
   pass  signoff-tkx_top (3892 s)
   FAIL  part-floorplan-targets (5 s)
   pass  flat-timing (354 s)
   pass  top-current-density (17 s)
   pass  part-strict-antenna (800 s)
   FAIL  top-strict-antenna (1502 s)
   signoff_checks: 18 passed, 2 failed

``SIGNOFF PASS tkx_top: 32 passed; not applicable: frozen, rebuilt`` with ``drc`` in 3,857 s; flat timing read +0.024 ns setup and +0.088 ns hold, as on the layouts of record.
The two misses are the partition's utilization (52.8%) and the top's 78 strict antenna items, which ``part_final_8`` removes.

make_signoff_2: commit 5bb129f, from a clean checkout, stopped
--------------------------------------------------------------

The partition with one row of core margin, a growth allowance of 1.44 and a diode beside each input port's gate (``runs/part_closure.rst``, ``part_final_8``).
Its tree stage left ``u_tile_store/tile_valid[2]`` at -0.478 ns behind two hold delay cells, which no stage after it repairs, so the run was stopped during the top's routing and the partition's signoff run.
Its partition stages up to routing (synthesis 49 s, placement 233 s, tree 526 s, route 1,005 s) are the ones that the next run kept.

make_signoff_3: commit 387fab9
------------------------------

A fresh clone of commit 387fab9, on a copy of the build folder of ``make_signoff_2``.
Every stage hashes the content of its inputs, and the partition's stages up to routing have the same inputs in both commits, so make kept them.
``make part-final part-abstract`` in the same clone, in the same environment but for ``env -i``, then ran the partition's ECO, final stage, GDS and views again, and ``make signoff`` found the partition up to date and built every stage of the top.
A first start on commit 2450f6e was stopped when its partition run (``part_signoff_10``) failed ``clocks`` on one register's clock slew (``runs/part_closure.rst``).
This is therefore not a run from a clean checkout: it rests on the clean-checkout build of ``make_signoff_2`` up to the partition's routing.

It ran each check as follows:

.. code-block:: text

   signoff_checks: pass  signoff-tkx_part (8512 s)
   PASS  drc          3 of 3 items passed, 8499 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tkx_part: 30 passed; not applicable: frozen, rebuilt, levels, goals
   check_floorplan: pass utilization 52.4%
   scan shift: all 4 chains passed
   scan shift: all 18 chains passed
   scan shift: fault on chain 16 caught by the bench and the trace, other chains pass
   STRICT ANTENNA PASS: no violation, 0 tolerated (ratio up to 220 against 200)
   CURRENT DENSITY PASS
   CURRENT DENSITY FAULTS: 2 of 2 caught

The partition's run is ``part_signoff_11``, the partition's run of record; ``signoff run signoff/tkx_part.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` on the same layout then wrote its figures to ``runs/signoff.csv``.
The top's run in it (``top_signoff_9``) failed ``electrical`` on the hclk tree's root (``runs/top_route.rst``), and the make run was stopped there, before its top strict antenna, flat timing and top current density checks.
The top's ECO, final stage and GDS were then built again with ``make top-final`` at commit bcd00c7 (``top_final_10``), and the top's checks ran by hand in the same clone and environment: ``signoff run signoff/tkx_top.toml -j 8`` (``top_signoff_10``), the outline and scan shift checks, the strict antenna deck, flat timing and current density.
So no single ``make signoff`` has run end to end on the final commit; its parts have, on the same scripts.

make_signoff_4: commit ddb6c7d, from a clean checkout, and the top again at 84326e5
-----------------------------------------------------------------------------------

A fresh clone of commit ddb6c7d, started as above, built both levels from the sources: partition synthesis 39 s, placement 213, tree 522, route 881, ECO 282, final 86, the three views about 26 each; top synthesis 30, placement 152, tree 243, route 601, then its ECO and final stage.
The partition's routed database is the same to the byte as ``part_final_8``'s, and its ECO made the same edits with the legalization now locked (``part_final_9``, ``runs/part_closure.rst``).
Its signoff run ``part_signoff_12`` started in the background and ended in ``SIGNOFF PASS``, and the partition's own checks in the same run passed: floorplan targets (52.4%), scan shift through 4 chains, the strict antenna deck (no item) and the four-state reset simulation passed, and the planted faults of the strict antenna, reset and current density checks were caught; its top outline and scan shift checks ran on ``top_final_11`` and ran again on ``top_final_12``.

The top of that run (``top_final_11``) read -0.148 ns at its final stage, since the ECO's single round of mends left misses (``runs/top_route.rst``), so it could not pass.
The make run was stopped there, by its own process, before its top signoff run started; the partition's signoff run went on.
Commit 84326e5 changes only the ECO (``flow/scripts/eco_mend.tcl``, ``flow/tkx_top/eco.tcl``).
In the same clone, pulled to 84326e5, ``make top-final`` in the same environment reran the partition's ECO, whose ``eco.odb`` came out the same (SHA-256 ``1c4a4826...``) so that its final stage, GDS and views were kept, and the top's ECO, final stage and GDS (``top_final_12``).
The rest of ``scripts/signoff_checks.sh`` then ran by hand in the same clone and environment, in the same order and with the same commands: the top's outline and scan shift checks and their planted faults, and after ``part_signoff_12`` the top's figures by ``signoff run signoff/tkx_top.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` (the top's power takes the partitions' from their signoff report, so it waits for it: 102.0 mW with it, 22.2 mW without), the top's whole signoff run, the partition's current density, the top's strict antenna deck, flat timing with its planted fault, and the top's current density.
So this too is not one unbroken ``make signoff`` on the final commit: the partition comes from a clean checkout of ddb6c7d, whose partition is the same at 84326e5, and the top from ``make top-final`` at 84326e5 on that build.

make_signoff_5: commit 6e2446d, from a clean checkout, unbroken
----------------------------------------------------------------

A fresh clone of commit 6e2446d, whose flow and sources are those of 84326e5, started as above on a new machine with an empty build folder, ran ``make signoff`` from start to end with no step by hand, in 3 hours 3 minutes (07:31 to 10:34 UTC), under ``signoff`` 1.6d.
Stage times, in seconds: partition synthesis 40, placement 186, tree 476, route 669, ECO 228, final 71, GDS 6, the three views 17 to 18 each; top synthesis 22, placement 109, tree 163, route 432, ECO 314, final 44, GDS 9.
Both levels came out bit for bit the same as the layouts of record: the partition's ``eco.odb`` and ``6_final.odb`` have SHA-256 ``1c4a4826...`` as ``part_final_9``, and the top's ``6_final.odb`` ``15e8b69c...`` as ``top_final_12``; so the layout pictures of those runs stand for this one.
Its signoff runs are ``part_signoff_13`` and ``top_signoff_12``, now the runs of record at both levels; their figures equal those of ``part_signoff_12`` and ``top_signoff_11`` and their ``record`` checks passed against ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5839 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.034737 hold_slack_ns=0.1033 timed_endpoints=15230 ...
   SIGNOFF PASS tkx_part: 30 passed; not applicable: frozen, rebuilt, levels, goals

   PASS  ir           2 of 2 items passed, 364 s      (0.216% on VSS)
   PASS  lvs          11 of 11 items passed, 572 s
   PASS  drc          3 of 3 items passed, 2868 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=102.01 period_ns=8.474 setup_slack_ns=0.087912 hold_slack_ns=0.055189 ...
   SIGNOFF PASS tkx_top: 32 passed; not applicable: frozen, rebuilt

   run         result             setup  setup tns      hold   hold tns    x setup     x hold  unann unconst
   func_slow   met                0.077      0.000     0.260      0.000      0.770      0.495      0      0
   func_fast   met                0.802      0.000     0.090      0.000      3.310      0.179      0      0
   shift_fast  met               31.761      0.000     0.090      0.000     34.836      0.179      0      1
   FLAT TIMING PASS

   STRICT ANTENNA PASS: no violation, 10 tolerated (ratio up to 220 against 200)    (tkx_top, ratios 202.0 to 202.3)
   CURRENT DENSITY PASS    (tkx_part: Metal1 at 18.95% of its limit; tkx_top: Metal1 at 45.24%)

   pass  build-part (1737 s)
   pass  build-top (1100 s)
   pass  part-floorplan-targets (4 s)
   pass  top-outline (1 s)
   pass  top-outline-fails-on-bad-input (1 s)
   pass  part-scan-shift (24 s)
   pass  top-scan-shift (342 s)
   pass  top-scan-shift-fails-on-bad-input (349 s)
   pass  part-strict-antenna (541 s)
   pass  strict-antenna-fails-on-bad-input (10 s)
   pass  reset-x (5 s)
   pass  reset-x-fails-on-bad-input (6 s)
   pass  current-density-fails-on-bad-input (37 s)
   pass  signoff-tkx_part (5848 s)
   pass  part-current-density (15 s)
   pass  top-strict-antenna (1228 s)
   pass  signoff-tkx_top (2901 s)
   pass  flat-timing (302 s)
   pass  flat-timing-fails-on-bad-input (162 s)
   pass  top-current-density (17 s)
   signoff_checks: 20 passed, 0 failed

The lines in parentheses are taken from the same run's reports (``ir`` in the top's ``report.json``, the current density tables); the rest are the run's own lines.
The partition's ``drc`` took 5,839 s here against 8,475 s in ``part_signoff_12``, on a different machine of the same kind; the results are the same.

make_signoff_6: commit 3b33f95, from a clean checkout, unbroken
----------------------------------------------------------------

A fresh clone of commit 3b33f95 on this machine, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from start to end with no step by hand, from 15:19 to 18:31 UTC (3 hours 12 minutes), ending in ``make: *** [Makefile:33: signoff] Error 1``, under ``signoff`` 1.6d.
Commit 3b33f95 holds the tree stage's new hold step, the column selects at the mean, the readout buffers 0.8 ns ahead and the readout buffers' diodes (``part_closure.rst``, ``top_route.rst``), and the bench of ``bench_1``.
While it ran, its checkout was moved on to 48ced57 by ``git pull --ff-only`` at 15:27, and two ``--record`` runs in the same checkout then rewrote its ``runs/signoff.csv``, which ``record`` reads, as commits fb94a8e and ece7b0a did in the project.
48ced57 adds the bench's new figures (``signoff run --only bench --record`` at both levels), since ``record`` fails on a figure that the file lacks.
``signoff run signoff/tkx_part.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` ran on the new partition while its whole run went on, and the same for the top once the partition's whole run had ended, since the top's power takes the partitions' from it.
The commits after 3b33f95 up to ece7b0a change only ``runs/``, and of those files the run reads only ``runs/signoff.csv``.
Stage times, in seconds: partition synthesis 44, placement 188, tree 537, route 678, ECO 247, final 88, GDS 7, the three views 19 to 22 each; top synthesis 26, placement 104, tree 211, route 780, ECO 146, final 46, GDS 9.
The partition's ``6_final.odb`` (SHA-256 ``4d6d8266...``) is the same to the byte as ``part_hold_trial_3``'s; it is ``part_final_10``, and the top's (``d2da885d...``) is ``top_final_13``.

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)      (tkx_part)
   eco: 1 clock buffers, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 2 delay cells, setup 0.225 ns, hold 0.037 ns
   eco: before, setup -0.675 ns (tns -3.667 ns, 9 endpoints failing), hold 0.037 ns (tns 0.000 ns, 0 failing)     (tkx_top)
   eco: 2 clock buffers, 1 delay cells made smaller, 4 gates sized up, 2 drive buffers, 1 delay cells, setup 0.179 ns, hold 0.037 ns
   eco: before, setup 0.192 ns (tns 0.000 ns, 0 endpoints failing), hold 0.050 ns (tns 0.000 ns, 0 failing)      (tkx_top, second pass)

   PASS  drc          3 of 3 items passed, 6147 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=19.994 period_ns=8.474 setup_slack_ns=0.087387 hold_slack_ns=0.037786 timed_endpoints=15230 ...
   SIGNOFF PASS tkx_part: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  slack        39 of 39 items passed, 85 s
   FAIL  electrical   17 of 19 items passed, 86 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_merge/u_readout0/u_macro/A_DIN[21] 0.646 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_merge/u_readout0/u_macro/A_DIN[21] 0.646 ns (at most 0.5952)
   PASS  drc          3 of 3 items passed, 2394 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   figures: ... power_mw=102.19 period_ns=8.474 setup_slack_ns=0.19184 hold_slack_ns=0.041001 ...
   SIGNOFF FAIL tkx_top: 31 passed; failed: electrical; not applicable: frozen, rebuilt

   STRICT ANTENNA PASS: no violation, 0 tolerated (ratio up to 220 against 200)      (tkx_part and tkx_top)
   func_slow   met                0.192      0.000     0.256      0.000      0.779      0.497      0      0
   func_fast   met                0.785      0.000     0.038      0.000      3.501      0.159      0      0
   shift_fast  met               31.632      0.000     0.038      0.000     35.027      0.159      0      1
   FLAT TIMING PASS
   CURRENT DENSITY PASS    (tkx_part: Metal1 at 19.57% of its limit; tkx_top: Metal1 at 42.21%)

   FAIL  signoff-tkx_top (2452 s)
   signoff_checks: 19 passed, 1 failed

The partition's whole run ``part_signoff_14`` signs it off, and every own check passed with its planted fault caught, the strict antenna deck now with no item at either level.
The top's whole run ``top_signoff_13`` failed ``electrical`` on one pin: the readout buffer's input ``A_DIN[21]`` of ``u_merge/u_readout0/u_macro`` reached 0.646 ns of slew at slow against its Liberty limit of 0.595 ns.
Its net now carries the diode that the route stage puts beside each readout-buffer input, 21 um outside the macro, after the tree stage's repair of slews, and its driver ``u_merge/place5349`` is an ``sg13g2_buf_2``; the flow's final report listed it too.
``top_antenna_trial_1``, which added the diodes, was not given to ``signoff``, so this was not seen before.
The mend is in the next section.

The two goals are the locked outline's ``die_area_um2``: 1,727,309 um2 in the partition and 9,194,898 um2 in the top.
The pictures are ``part_closure/tkx_part_final_10.png`` and ``top_route/tkx_top_final_13.png``.

Slew mend in the ECO and the top's layout of record (``top_final_14``)
-----------------------------------------------------------------------

Commit 751b7cb gives the shared mend (``flow/scripts/eco_mend.tcl``) a step for pins over their slew limit, ahead of its setup rounds: the driver is sized up to the smallest size that clears the pin with setup and hold kept, or else a buffer goes beside the pin.
The diodes come after the tree stage's repair, so only the ECO sees the load they add.
``make top-final`` then ran in a copy of the checkout with this mend, on a copy of ``make_signoff_6``'s build, at eight threads.
The content hashes reran both levels' ECO stages, since the mend is their input.
The partition's ECO found no pin over its limit and wrote the same ``eco.odb`` to the byte (SHA-256 ``4d6d8266...``), so its final stage did not run again and ``part_final_10`` and ``part_signoff_14`` stand.
The top's ECO made the same edits as in ``make_signoff_6`` and one more:

.. code-block:: text

   eco: u_merge/place5349 sg13g2_buf_2 to sg13g2_buf_4, slew 0.339 ns at u_merge/u_readout0/u_macro/A_DIN[21]
   eco: 2 clock buffers, 1 slew mends, 1 delay cells made smaller, 4 gates sized up, 2 drive buffers, 1 delay cells, setup 0.179 ns, hold 0.037 ns
   eco: before, setup 0.192 ns (tns 0.000 ns, 0 endpoints failing), hold 0.050 ns (tns 0.000 ns, 0 failing)
   eco: no miss and no clock net to split, the routed database stands

The final stage read +0.192 ns setup and +0.050 ns hold, with no slew over its limit; this layout (``6_final.odb`` SHA-256 ``15a3871e...``) is ``top_final_14``.
Its whole run ``top_signoff_14`` (``signoff run signoff/tkx_top.toml -j 8``, with the partition on ``part_signoff_14``) passed every check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        39 of 39 items passed, 76 s
   PASS  lvs          11 of 11 items passed, 500 s
   PASS  drc          3 of 3 items passed, 2583 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tkx_top: 32 passed; not applicable: frozen, rebuilt

Setup +0.1921 ns at slow, hold +0.0411 ns, static drop 0.226%, 102.2 mW with the partitions.
On the same layout the strict antenna deck found no item (``STRICT ANTENNA PASS: no violation, 0 tolerated``) and the scan shift passed all 18 chains; flat timing and the top's current density were not run again on it, so their figures are ``top_final_13``'s above, which differs from it by the one resized buffer.
A ``make signoff`` from a clean checkout of 751b7cb or later has not been run.

make_signoff_7: release 1.0, commit bdede7a, from a clean checkout, unbroken
-----------------------------------------------------------------------------

A fresh clone of commit bdede7a on this machine, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from start to end with no step by hand, from 20:55 to 22:29 UTC (1 hour 34 minutes), under ``signoff`` 1.6d.
Commit bdede7a holds the views (``views.rst``): ``make views`` in place of ``make top-final``, the top built on the committed partition views, the timing models written without the SDC's output loads and with ``model_arcs.tcl``, the timing-model check, and ``signoff run --release`` at both levels.
Stage times, in seconds: partition synthesis 32, placement 141, tree 409, route 612, ECO 211, final 68, GDS 6, views 16 to 18 a corner and 8 for each ``model_arcs`` session; top synthesis 18, placement 78, tree 194, route 634, ECO 242, final 41, GDS 9, views 10 to 12 a corner.
The partition's ``6_final.odb`` (``4d6d8266...``) is ``make_signoff_6``'s to the byte, and its GDS differs only in the file's dates (``strmcmp`` finds no difference); the top's (``da7b8a86...``) is ``top_final_15`` of ``views_2`` to the byte.
The views written equal the committed ones, so ``rebuilt`` passed at both levels.
The whole runs are ``part_signoff_15`` and ``top_signoff_15``.

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)      (tkx_part)
   eco: 1 clock buffers, 0 slew mends, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 2 delay cells, setup 0.225 ns, hold 0.037 ns
   eco: before, setup -0.161 ns (tns -0.190 ns, 2 endpoints failing), hold 0.036 ns (tns 0.000 ns, 0 failing)     (tkx_top)
   eco: 2 clock buffers, 0 slew mends, 0 delay cells made smaller, 2 gates sized up, 0 drive buffers, 3 delay cells, setup 0.056 ns, hold 0.037 ns
   eco: 0 clock buffers, 0 slew mends, 0 delay cells made smaller, 1 gates sized up, 1 drive buffers, 0 delay cells, setup 0.061 ns, hold 0.054 ns

   PASS  rebuilt      9 of 9 items passed
   PASS  drc          3 of 3 items passed, 667 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=19.994 period_ns=8.474 setup_slack_ns=0.087387 hold_slack_ns=0.037786 timed_endpoints=15230 ...
   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed, 499 s
   PASS  drc          3 of 3 items passed, 548 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   figures: ... power_mw=102.35 period_ns=8.474 setup_slack_ns=0.060848 hold_slack_ns=0.046593 timed_endpoints=15480 ...
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen

   STRICT ANTENNA PASS: no violation, 0 tolerated (ratio up to 220 against 200)      (tkx_part and tkx_top)
   check_timing_model: PASS 1796 comparisons
   flat: func slow: setup wns 0.061 ns, hold wns 0.256 ns, crossing setup wns 0.687 ns
   flat: func fast: setup wns 0.784 ns, hold wns 0.038 ns, crossing hold wns 0.163 ns
   FLAT TIMING PASS
   CURRENT DENSITY PASS    (tkx_part: Metal1 at 19.57% of its limit; tkx_top: Metal1 at 35.80%)

   signoff_checks: 22 passed, 0 failed

Both levels end in ``SIGNOFF PASS`` under the release bars, with no pending list, and every own check passed with its planted fault caught, the timing-model check among them.
Static drop: 0.095% on VSS and 0.071% on VDD in the partition, 0.178% and 0.146% in the top.
The gate-level runs (``gatesim``, 24 at each level, on the synthesized and the final netlist) gave the bench's figures on both netlists: insert interval 6.00 cycles and survivor latency 9 on the workload, and at most 12 over every run.

With ``--release``, ``signoff`` leaves the kit's extra DRC rules out on a design of over 10,000 cells, which is why ``drc`` took 667 s and 548 s here against 6,147 s and 2,583 s before.
The release runs ran 590 KLayout rules, against 862 otherwise.
The partition's layout is ``make_signoff_6``'s, whose whole run ``part_signoff_14`` ran all 862 and passed.
On the top of this run, ``signoff run signoff/tkx_top.toml --only drc -j 8`` without the release bars (``top_drc_full``) ran all 862 and passed in 2,157 s, with the partitions black-boxed on ``part_signoff_15``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2157 s
           note: density was not checked

In this run the ECO's slew mend found no pin over its limit at either level, so its second branch, a buffer beside a pin that no size of its driver clears, has still not run on a layout; only the size-up branch has (``top_final_14``).

make_signoff_8: commit 64795d4, from a clean checkout
-----------------------------------------------------

A fresh clone of commit 64795d4 (release 1.1's sources, with ``top_final_19``'s views and figures recorded) ran ``make signoff`` from 04:56 to about 06:45 UTC, beside the CI run of the same commit and, for its first half hour, the strict antenna run of ``top_final_19``.
Stage times, in seconds: partition synthesis 42, placement 216, tree 564, route 761, ECO 275, final 83, GDS 12; top synthesis 27, placement 99, tree 251, route 488, ECO 166, final 47, GDS 16; views 6 to 22 a session.
Both levels came out as in the builds before it: the partition's database, DEF, netlists and views are release 1.0's, and every file of ``build/views.sha256``, GDS and SPEF included, equals the build of ``top_final_19``, so the GDS and SPEF of this flow reproduce.

The partition passed (``part_signoff_16``, ``SIGNOFF PASS tkx_part: 32 passed``), and the top failed one check (``top_signoff_16``):

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 81 s
           fail reset/hresetn: hresetn to u_fabric_reset_sync.stages[0]: stage 1 of 2 (u_fabric_reset_sync.stages[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[17], u_fabric_reset_sync.stages[1]
   SIGNOFF FAIL tkx_top (not signed off): 32 passed; failed: crossings; not applicable: frozen

The ``hclk`` chain, stitched by place, now ended on the fabric reset synchronizer's first stage.
``flow/tkx_top/scan_chains.tcl`` already moved a ``tkx_sync``'s ``stage1`` off a chain's end, but the reset synchronizer names its first stage ``stages[0]``, which the name test missed.
The test now takes both, and the top was built again from placement (``top_final_20``).
Among the own checks, the top's timing-model check failed on its one AHB arc (``top_route.rst``) and caught its planted fault; the others passed and caught theirs.

make_signoff_9: release 1.1, commit 5f4b3b0, from a clean checkout, unbroken
-----------------------------------------------------------------------------

A fresh clone of commit 5f4b3b0 ran ``make signoff`` from 06:56 to 08:33 UTC (1 hour 37 minutes), with no step by hand, beside a CI run of the same commit for its first quarter hour (``nice`` 19).
Stage times, in seconds: partition synthesis 38, placement 209, tree 542, route 662, ECO 234, final 78, GDS 11; top synthesis 19, placement 79, tree 223, route 563, ECO 142, final 45, GDS 15.
The partition's database, DEF, netlists and views are release 1.0's to the byte, and every file of ``build/views.sha256``, GDS and SPEF included, equals the build of ``top_final_20`` that preceded it (``release_1.1.rst``).
Its whole sign-off runs are ``part_signoff_17`` and ``top_signoff_17``.

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)      (tkx_part)
   eco: before, setup 0.480 ns (tns 0.000 ns, 0 endpoints failing), hold 0.076 ns (tns 0.000 ns, 0 failing)      (tkx_top)
   eco: 3 clock buffers, 0 slew mends, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 0 delay cells, setup 0.480 ns, hold 0.076 ns

   PASS  lvs          12 of 12 items passed, 513 s      (tkx_part)
   PASS  drc          3 of 3 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 865 s
   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels

   PASS  crossings    8 of 8 items passed, 22 s         (tkx_top)
   PASS  slack        39 of 39 items passed, 90 s
   PASS  gatesim      24 of 24 items passed, 325 s
   PASS  ir           2 of 2 items passed, 396 s
   PASS  lvs          11 of 11 items passed, 514 s
   PASS  drc          3 of 3 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 691 s
   PASS  faults       7 of 7 items passed, 63 s
   PASS  record       33 of 33 items passed, 0 s
   figures: ... power_mw=103.04 period_ns=8.474 setup_slack_ns=0.47991 hold_slack_ns=0.071141 ...
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen

The own checks ended ``signoff_checks: 21 passed, 1 failed``: the partition's and the top's scan shift (4 and 18 chains), strict antenna deck (no item at either level), current density, floorplan and outline targets, reset simulation and flat timing passed, and every planted fault was caught.
Flat timing read +0.325 ns setup and +0.187 ns hold at slow, +0.802 ns and +0.038 ns at fast, and +0.577 ns and +0.139 ns across the partitions' edges.

Both levels end in ``SIGNOFF PASS`` under the release bars, with no pending list.
The top's static drop is 0.298% on VSS and 0.201% on VDD, and its grid's current density at most 61.4% of Metal1's limit.
The one own check that failed is the top's timing-model check, on ``ahb_hrdata[3]`` at 2.00 ps against its 2 ps (``top_route.rst``); its planted fault was caught.

make_signoff_10: release 1.1, commit a6259e0, from a clean checkout, unbroken
-----------------------------------------------------------------------------

Commit a6259e0 changes only the top's timing models since 5f4b3b0: ``flow/scripts/model_arcs.tcl`` times every clock arc of the top again on the extracted layout (``timing_model/README.rst``, ``timing_model_4``).
A fresh clone of it ran ``make signoff`` from 09:29 to 11:19 UTC (1 hour 50 minutes), with no step by hand, beside a partition ``signoff run --release`` in another checkout for its first 10 minutes and a CI run for 15 minutes (``nice`` 10).
Stage times, in seconds: partition placement 167, tree 476, route 655, ECO 228, final 77; top placement 90, tree 229, route 679, ECO 153, final 57.
Every file of ``build/views.sha256`` equals ``make_signoff_9``'s but the top's three Liberty models, which are the committed ones.
Its whole sign-off runs are ``part_signoff_18`` and ``top_signoff_18``.

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)      (tkx_part)
   eco: before, setup 0.480 ns (tns 0.000 ns, 0 endpoints failing), hold 0.076 ns (tns 0.000 ns, 0 failing)      (tkx_top)
   eco: 3 clock buffers, 0 slew mends, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 0 delay cells, setup 0.480 ns, hold 0.076 ns

   PASS  lvs          12 of 12 items passed, 716 s      (tkx_part)
   PASS  drc          3 of 3 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 960 s
   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels

   PASS  rebuilt      9 of 9 items passed, 1 s          (tkx_top)
   PASS  slack        39 of 39 items passed, 190 s
   PASS  lvs          11 of 11 items passed, 633 s
   PASS  drc          3 of 3 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 796 s
         note: survivor 103 (control): rtl/tkx_core_registers.sv:194: u_registers.segment_end_q is never reset
   PASS  record       33 of 33 items passed, 0 s
   figures: ... power_mw=103.04 period_ns=8.474 setup_slack_ns=0.47991 hold_slack_ns=0.071141 ...
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen

   pass  top-timing-model (6 s)
   pass  timing-model-fails-on-bad-input (6 s)
   signoff_checks: 22 passed, 0 failed

Both levels end in ``SIGNOFF PASS`` under the release bars.
``signoff/pending`` held two project rows (``mutants_control`` and ``metal_density``), which the release run accepted; a partition ``signoff run --release`` on ``make_signoff_9``'s build with the same file had ended in ``SIGNOFF PASS`` first.
Every own check passed and caught its planted fault, the top's timing-model check with every figure within 0.27 ps (worst clock-to-output 0.01 ps).
The figures are ``make_signoff_9``'s: setup +0.087 and +0.480 ns, hold +0.038 and +0.071 ns, flat timing +0.325 ns and +0.038 ns (+0.577 and +0.139 ns across the partitions' edges), 103.04 mW, and mutant scores 27 of 30 and 14 of 20 at the partition, 29 of 30 and 19 of 20 at the top.


make_signoff_11: commit 06731bd, from a clean checkout, unbroken
----------------------------------------------------------------

Commit 06731bd adds the timing-model check at the partition's level (``timing_model/README.rst``, ``timing_model_5``) to the own checks, and a third project row (``partition_timing_views``) to ``signoff/pending``; the design, flow, bench and views are release 1.1's.
A fresh clone of it ran ``make signoff`` from 13:37 to 15:29 UTC (1 hour 52 minutes), with no step by hand, beside the CI run of the same commit, the trials ``timing_model_6`` and ``eco_slew_trial_3``, and for its last hour function runs of other checkouts at three threads.
Every file of ``build/views.sha256``, GDS and SPEF included, equals ``make_signoff_10``'s. Its whole sign-off runs are ``part_signoff_19`` and ``top_signoff_19``.

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)      (tkx_part)
   eco: before, setup 0.480 ns (tns 0.000 ns, 0 endpoints failing), hold 0.076 ns (tns 0.000 ns, 0 failing)      (tkx_top)
   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen

   FAIL  part-timing-model (12 s)
   pass  part-timing-model-fails-on-bad-input (12 s)
   signoff_checks: 23 passed, 1 failed
   make: *** [Makefile:35: signoff] Error 1

Both levels end in ``SIGNOFF PASS`` under the release bars with the three project rows in ``signoff/pending``, so ``make signoff`` fails only on the new own check, which fails as in ``timing_model_5`` (376 of 2,010 figures, the partition's committed views) and catches its planted fault.
The figures are ``make_signoff_10``'s: setup +0.087 and +0.480 ns, hold +0.038 and +0.071 ns, 20.0 and 103.04 mW, flat timing +0.325 ns and +0.038 ns (+0.577 and +0.139 ns across the partitions' edges), and mutant scores 27 of 30 and 14 of 20 at the partition, 29 of 30 and 19 of 20 at the top.
The bench checks and proofs of ``survivors_1`` (``bench.rst``) came after this commit, so this run does not include them.


make_signoff_12: commit 9388c7a, release 1.2, from a clean checkout, unbroken
------------------------------------------------------------------------------

A fresh clone of commit 9388c7a, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from 17:53 to 19:31 UTC (1 hour 38 minutes), with no step by hand, beside the CI run of the same commit for its first half hour and a few ``sta`` sessions of records.
The partition's database, DEF, netlists, GDS, extraction, LEF, SDC views and insertion files have release 1.1's SHA-256, and its three Liberty views equal the committed ones.
The top's files all have the SHA-256 of the build of ``top_final_21`` (``top_route.rst``), whose views are the committed ones.
Its whole sign-off runs are ``part_signoff_20`` and ``top_signoff_20``.

.. code-block:: text

   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels
   PASS  mutants      2 of 2 items passed, 670 s
         note: survivor 19 (all): rtl/tkx_counter.sv:25: u_registers.u_segments.low_q[11] stuck at 0 in ...
         note: survivor 103 (control): rtl/tkx_core_registers.sv:194: u_registers.segment_end_q is never reset
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen

   pass  top-timing-model (5 s)
   pass  timing-model-fails-on-bad-input (11 s)
   pass  part-timing-model (11 s)
   pass  part-timing-model-fails-on-bad-input (21 s)
   pass  top-strict-antenna (1057 s)
   pass  flat-timing (238 s)
   signoff_checks: 24 passed, 0 failed

Both levels end in ``SIGNOFF PASS`` under the release bars with one project row (``metal_density``) in ``signoff/pending``.
Every own check passed and caught its planted faults; each timing-model check caught both of its faults alone.
The top's strict antenna deck found no violation and tolerated one net at three points of ratio 200.2, against the limit of 200 and the 220 that the check allows; release 1.1's top had none.
The figures are setup +0.087 and +0.476 ns, hold +0.038 and +0.083 ns, 20.0 and 102.9 mW, static drop 0.095% and 0.203%, flat timing +0.325 ns setup and +0.038 ns hold (+0.126 ns hold across the partitions' edges at fast), and mutant scores 28 of 30 and 15 of 20 at the partition, 29 of 30 and 19 of 20 at the top.

make_signoff_13: commit 847ce09, release 1.3, from a clean checkout, not finished
---------------------------------------------------------------------------------

A fresh clone of commit 847ce09, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from 23:51 UTC, beside the CI run of the same commit for its first 27 minutes, until the session ended at about 03:06 UTC.
Both levels were built bit for bit as the working build's ``part_final_11`` and ``top_final_22`` (``release_1.3.rst``, Checksums), and the committed views equal the built ones.
The partition's whole run ``part_signoff_21`` ended in ``SIGNOFF PASS tkx_part: 32 passed`` (5,122 s), with setup +0.187 ns at slow, hold +0.018 ns at fast, 20.0 mW, static drop 0.141% on VDD and 0.071% on VSS, and ``drc`` in 1,133 s with density left out.
The top's run ``top_signoff_21`` passed 28 checks, among them ``slack``, ``lvs`` (the partition black-boxed on its passing run), ``ir`` (0.20% on VSS, 0.18% on VDD) and ``mutants``, and its ``drc`` was still in the kit's density deck, at the window rule M2Fil.h after 21 minutes, when the session ended.
Each window rule took about 8 minutes there, on one core, where the whole deck alone took 595 s on the same GDS (``density_6``); why was not looked into.

Every own check that ran passed and caught its planted faults: the floorplan and outline checks, scan shift at both levels, the strict antenna deck at both levels (no violation at the top, where release 1.2 tolerated one net at ratio 200.2), both timing-model checks (3,592 and 4,020 figures, each fault caught alone), ``fill_timing.sh`` (the same table as ``fill_timing_2``), ``check_view_supply.sh`` (release 1.2's views fail 12 items at each level), the reset simulation and the partition's current density (27.5% of Metal1's limit, 19.6% in release 1.2).
``flat_timing.sh`` and the top's current density were not reached by the run. ``flat_timing.sh`` was then run by hand on its build, with the shared report procedures of the next commit (``flat_timing_9``): ``FLAT TIMING PASS``, setup +0.336 ns and hold +0.223 ns at slow, +0.801 ns and +0.018 ns at fast, +0.127 ns hold across the partitions' edges.

The partition's static drop moved from 0.095% on VSS and 0.071% on VDD to 0.071% and 0.141%, at clock buffers in both runs, and its leakage at typical from 9.3 to 51.3 uW, which the decap cells draw; the grid and the power (20.0 mW) are unchanged, and the fill floats and has no part in it.
Where exactly the VDD drop grew by 0.83 mV was not traced.
The partition's Metal1 current density rose with it.
LVS and the antenna checks passed at both levels with the fill in the GDS, as in release 1.2.

make_signoff_14: commit 175b590, release 1.4, from a clean checkout
-------------------------------------------------------------------

A fresh clone of commit 175b590, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from 17:59 to 21:00 UTC (3 hours 1 minute), with no step by hand, under ``signoff`` 1.6d.
For its first hour the working build's top sign-off run ``top_signoff_24`` (four jobs) ran beside it, and for 20 minutes the CI run of the same commit (``.ci/run``: 27 passed).
Both levels were built from synthesis to the byte as the working build's ``part_final_11`` and ``top_final_27``: the partition's files have release 1.3's SHA-256, and the top's database, GDS, netlists and extractions those of ``top_final_27`` (``release_1.4.rst``, Checksums).
Its whole sign-off runs are ``part_signoff_23`` (``SIGNOFF PASS tkx_part: 32 passed``, 5,005 s) and ``top_signoff_25`` (``SIGNOFF PASS tkx_top: 33 passed``, 1,922 s, ``drc`` with the density deck in 1,827 s), and ``signoff_checks: 29 passed, 0 failed``; every planted fault of the own checks was caught.
The figures are in ``release_1.4.rst``.

make_signoff_15: commit 93fa6c0, release 1.5, from a clean checkout
--------------------------------------------------------------------

A fresh clone of commit 93fa6c0, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from 15:27 to 19:09 UTC (3 hours 42 minutes), with no step by hand, under ``signoff`` 1.6d.
Both levels were built from synthesis to the byte as the working build of 66153ac: release 1.4's databases, netlists and extractions, with the new fill in both GDS.
Its whole sign-off runs are ``part_signoff_27`` (``SIGNOFF PASS tkx_part: 31 passed``, ``lock`` not applicable since the clone had no lock beside it; ``--only lock`` afterwards passed) and ``top_signoff_26`` (``SIGNOFF PASS tkx_top: 33 passed``, 2,249 s, ``drc`` with the density deck in 2,095 s).
Its drc runs with the kit's extra rules, ``part_drc_extra_2`` (2,854 s) and ``top_drc_extra_2`` (1,723 s), passed with no marker, and ``signoff_checks: 34 passed, 0 failed``; every planted fault of the own checks was caught.
The figures are in ``release_1.5.rst``.
