Release 1.5
===========

Release 1.5 of Delaine-TKX is commit 93fa6c0, signed off by ``make_signoff_15``: one ``make signoff`` from a clean checkout, in which both levels end in ``SIGNOFF PASS`` under the release bars, ``signoff``'s drc without the release bars, which runs the kit's extra rules, passes at both levels, and every own check passes and catches its planted faults.
Its cells, wires, netlists, extractions and views are release 1.4's to the byte; only the fill in the GDS of each level differs, and it meets the kit's filler width and space rules.
The RTL does not change; the bench holds the acceptance rule at its exact latency bound.

Sign-off
--------

``make_signoff_15``
~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 93fa6c0, with an empty build folder, ``env -i``, an empty home folder and ``THREADS=8``, ran ``make signoff`` from 15:27 to 19:09 UTC (3 hours 42 minutes), with no step by hand, under ``signoff`` 1.6d.
In its first 70 minutes the working build's top ran ``signoff``'s ``faults`` (10 of 10), ``lvs``, ``antenna`` and ``rebuilt`` checks (all passed) and the strict antenna deck (no item) beside it, on the same GDS, and for 26 minutes the CI run of the same commit (``.ci/run``: 30 passed).
Both levels were built from synthesis to the byte as the working build's: ``6_final.odb`` of the partition and of the top are release 1.4's, and the GDS those of the working build of 66153ac (Checksums).
The clone had no lock of the specification's limits beside it, so its partition run found ``lock`` not applicable; a link to the lock was laid beside the clone before the top's run started, which compared it, and ``signoff run signoff/tkx_part.toml --only lock`` in the same clone afterwards passed (2 of 2 items).
Its whole sign-off runs are ``part_signoff_27`` and ``top_signoff_26``, and the drc runs without the release bars, which run the kit's extra rules, are ``part_drc_extra_2`` and ``top_drc_extra_2``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 916 s
   PASS  drc          3 of 3 items passed, 957 s
   PASS  faults       3 of 3 items passed, 32 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS tkx_part: 31 passed; not applicable: lock, frozen, levels
   PASS  lock         2 of 2 items passed, 0 s                       (--only lock, afterwards)
   PASS  drc          3 of 3 items passed, 2854 s                    (part_drc_extra_2)
   PASS  electrical   19 of 19 items passed, 77 s
   PASS  slack        39 of 39 items passed, 78 s
   PASS  ir           2 of 2 items passed, 807 s
   PASS  lvs          11 of 11 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 2095 s
   PASS  faults       10 of 10 items passed, 149 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen
   PASS  drc          3 of 3 items passed, 1723 s                    (top_drc_extra_2)

   pass  build-part (4390 s)
   pass  build-top (3258 s)
   pass  part-floorplan-targets (2 s)
   pass  top-outline (1 s)
   pass  top-outline-fails-on-bad-input (1 s)
   pass  part-scan-shift (25 s)
   pass  top-scan-shift (574 s)
   pass  top-scan-shift-fails-on-bad-input (546 s)
   pass  part-strict-antenna (769 s)
   pass  strict-antenna-fails-on-bad-input (12 s)
   pass  top-timing-model (6 s)
   pass  timing-model-fails-on-bad-input (12 s)
   pass  part-timing-model (11 s)
   pass  part-timing-model-fails-on-bad-input (23 s)
   pass  fill-parasitics (181 s)
   pass  fill-timing (557 s)
   pass  fill-timing-fails-on-bad-input (5 s)
   pass  view-supply (21 s)
   pass  view-supply-fails-on-bad-input (19 s)
   pass  fill-rules (15 s)
   pass  fill-rules-fails-on-bad-input (16 s)
   pass  fill-grid-fails-on-bad-input (17 s)
   pass  reset-x (8 s)
   pass  reset-x-fails-on-bad-input (7 s)
   pass  current-density-fails-on-bad-input (95 s)
   pass  signoff-tkx_part (6181 s)
   pass  part-current-density (25 s)
   pass  top-strict-antenna (1611 s)
   pass  signoff-tkx_top (2249 s)
   pass  drc-extra-tkx_part (8430 s)
   pass  drc-extra-tkx_top (2249 s)
   pass  flat-timing (309 s)
   pass  flat-timing-fails-on-bad-input (173 s)
   pass  top-current-density (27 s)
   signoff_checks: 34 passed, 0 failed

A step's time is from its start to the moment the script waited for it: ``drc-extra-tkx_part``'s drc took 2,854 s and was waited for after the top's release run, and ``drc-extra-tkx_top`` ended before ``signoff-tkx_top``.
The top's release run reads "the kit's extra rules were not run: this is a release of over 10,000 cells" in its drc, as the partition's does; ``part_drc_extra_2`` and ``top_drc_extra_2`` ran them and found no marker, the top's with the density deck and the partitions taken as black boxes.
The record check compared 34 figures at the top, ``bench_dr03_bound_hold_judged`` = 3 among them, which ``make_signoff_14`` did not have.

The figures are release 1.4's: setup +0.187 ns at the partition and +0.365 ns at the top, hold +0.018 ns and +0.031 ns, 20.04 mW and 103.72 mW, static drop 0.14% on VDD and 0.07% on VSS at the partition and 0.33% on VDD and 0.28% on VSS at the top (the ``ir`` logs), mutant scores 28 of 30 and 15 of 20 at the partition and 29 of 30 and 19 of 20 at the top, and coverage 99.53% of lines and 99.44% of branches at the top.
Flat timing reads +0.336 ns setup at slow, +0.018 ns hold at fast and +0.145 ns hold across the partitions' edges.
With the fill held at ground the partition keeps +0.100 ns setup at slow and +0.011 ns hold at fast, and the top +0.037 ns setup and +0.020 ns hold, and flat +0.037 ns and +0.011 ns; the fill adds 11.340% to the partition's net capacitance and 12.280% to the top's (the table of ``fill_timing_4``).
The strict antenna deck finds no item at either level, and the grid's current density is at most 27.46% of Metal1's limit at the partition and 95.56% at the top, both on pin-to-rail links judged at Metal1's narrowest width (18.10% and 63.69% on drawn shapes).

Checksums
---------

``make_signoff_15``'s ``build/views.sha256`` gives the large views, which are not committed:

.. code-block:: text

   a493ef9d0d53569a4268b7b2b2b9cecc712bc4160ffacfc839ca50cee31ebb2f  tkx_part/6_final.odb
   4d2fa1f020b01930ffbc281cf85d1764db5fbed71761a109d492eaac37d681d9  tkx_part/6_final.gds
   398bad81715c61ff8369f2fd15dbfb1da75b995e0b3127625bfc14446f54c7f4  tkx_part/6_final.def
   5f80fe1d3c6f3903c2cc429e87434e0653221d0e7622acb8146e225005893b00  tkx_part/6_final.v
   00fd122749577a7907418b2728afa716f9b01e03cac8986e2bf504979184a5f8  tkx_part/6_final_pg.v
   fb9e3181abbd42d661fde62cac95072ef7b6df20931ff7206d42d2705b0e6fd9  tkx_part/6_final_slow.spef
   fe92bb687efeb8a326e73ac0ccd0cbc334527e887545b3a44f450a4d65fa0035  tkx_part/6_final_fast.spef
   2f934c2f8aa8de4eb349df5f225dd67770a70baf691b9910dc4706c5225873d6  tkx_top/6_final.odb
   12fdd324c8a2a50c8494524a3300258bb2673c3b50cfa1fc5816cf8cbfa893da  tkx_top/6_final.gds
   dc3b20d304ed8d1db702a511ee14601fdc9afccefe3f94e7d893933a2b6d2e1d  tkx_top/6_final.def
   97a31ebf273690bc13e1ecfdcf1b0d71b67852676d75dd74fa5d23ccb481bdb1  tkx_top/6_final.v
   f88e27978de0a647d80bde463ac3bfa3eb7ee6972065c20c58d00eaec2eadc88  tkx_top/6_final_pg.v
   865fddd3ab3cdeb52e9ec6454463453798ebffef30b76012fda5f3009c581bd1  tkx_top/6_final_slow.spef
   887ecf5fafacb959609fc887d84777863a7bc0111a4c48bfdfb0e89ccfd138c1  tkx_top/6_final_fast.spef

Every file but the two GDS has release 1.4's SHA-256 (``release_1.4.rst``, Checksums), and the partition's files but its GDS are release 1.3's.
The two GDS equal, to the byte, those of the working build of commit 66153ac on which ``part_signoff_26``, ``part_drc_extra_1`` and ``top_drc_extra_1`` ran (``density.rst``).
The committed views in ``views/`` equal the built ones under ``build/<level>/abstract``, which ``signoff``'s ``rebuilt`` check holds at both levels.

Changes since release 1.4
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - ``flow/scripts/fill.py`` measures each layer's fill with KLayout's width and space checks, set as the kit's filler rules set them (Euclidean, corners included), cuts out each flagged place with the space added and snapped to the 5 nm drawing grid, and opens the rest again, for up to 8 rounds; it stops with an error if a round still finds a place.
     - Release 1.4's square opening left diagonal necks under 1 um and fill corners closer than 0.42 um on Metal2 to Metal5: the kit's extra rules on the filler layers of its GDS gave 1,309 markers (MnFil.a1, MnFil.b) in each partition and 592 in the top cell, and none on the new fill (``filler_rules_1``). A first version of the cut rounds left cut edges off the grid, which the partition's release drc found (746 Metal2 and 308 Metal3 pieces, ``part_signoff_24``).
     - ``density.rst`` (Filler width and space)
   * - ``scripts/check_fill_rules.sh`` runs the fill stage on a routed-like test layout on the drawing grid and then the kit's extra rules and the main deck's filler and grid tables on the result, in CI, with two planted faults (the opening alone: 234 markers; cuts off the grid: 286 off-grid markers), which are also ``[[fault]]`` entries of ``signoff/tkx_part.toml``.
     - No test judged the fill against the kit's filler rules.
     - ``own_checks.rst``
   * - ``scripts/signoff_checks.sh`` runs ``signoff run --only drc`` at both levels beside their release runs, and the step passes only on its ``PASS  drc`` line.
     - ``signoff``'s release run leaves the kit's extra rules out at a level of over 10,000 cells, whatever ``[decks]`` says, so no release run judged the filler rules.
     - ``density.rst`` (Sign-off of the new fill)
   * - The bench's ``burst`` run has a bound phase with ``east_ready`` held low: columns of one survivor, two full ones and three of one survivor, the last full column judged at exactly 14 cycles and the next close refused at 15 while a slot is free. ``tests/faults/latency_limit_one_short.patch`` sets ``LATENCY_LIMIT`` to 13 as a ``[[fault]]`` of ``signoff/tkx_top.toml``, and ``runs/signoff.csv`` holds the new figure ``bench_dr03_bound_hold_judged`` = 3 at both levels.
     - No bench phase had a close judged at exactly the bound, so a limit of 13 or of 15 passed every run (``bench_4``).
     - ``bench.rst``
