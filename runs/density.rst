Density and fill
================

Density before fill
-------------------

Up to release 1.2 the block carried no metal, Activ or GatPoly fill, and ``signoff``'s DRC left density out, so the kit's density deck was run on its own on release 1.1's GDS of each level, built by ``make_signoff_10``.
The runs are ``density_1`` (``tkx_part``) and ``density_2`` (``tkx_top``, with the partitions and SRAMs merged).
Each is one command of the kit's runner, with no deck copied or changed:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/<level>/6_final.gds \
     --topcell=<level> --run_dir=<folder> --density_only --density_thr=4     (6 for the top)

The partition took 161 s and the top 3,326 s, nearly all of it in the local window rules, which ran on one core.
The lines of the runner's log are in ``density/part_excerpt.txt`` and ``density/top_excerpt.txt``.

.. list-table:: Global density, no fill (%)
   :header-rows: 1

   * - layer
     - kit minimum
     - kit maximum
     - ``tkx_part``
     - ``tkx_top``
   * - Activ
     - 35
     - 55
     - 30.66
     - 27.32
   * - GatPoly
     - 15
     -
     - 18.84
     - 17.28
   * - Metal1
     - 35
     - 60
     - 25.77
     - 22.73
   * - Metal2
     - 35
     - 60
     - 13.76
     - 12.06
   * - Metal3
     - 35
     - 60
     - 19.49
     - 16.86
   * - Metal4
     - 35
     - 60
     - 11.41
     - 9.82
   * - Metal5
     - 35
     - 60
     - 15.31
     - 12.83
   * - TopMetal1
     - 25
     - 70
     - 5.83
     - 5.23
   * - TopMetal2
     - 25
     - 70
     - 0.00
     - 5.77

Both runs fail, on the minimum densities only.
At the top the deck flagged the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (AFil.g, M1.j to M5.j, TM1.c, TM2.c), and the minimum coverage of 25% in 800 x 800 um windows: Metal2 to Metal5 in 53 or 54 windows each, that is nearly all, Metal1 in 40 and Activ in 3 (M1Fil.h to M5Fil.h, AFil.g2).
The partition broke the same global rules, and no window rule was flagged there.
That follows from the deck, read after ``density_1``: where the layout is lower than a window (514 um against 800 um), the deck lays one row of windows from the bottom edge, each 800 um tall, and keeps only the windows that lie inside the layout's bounding box, so no window is left to judge on the partition alone.
At the top, 2,476 um tall, the windows cover the partitions too.
No maximum density, window maximum or slit rule (Slt.i, metal plates over 35 x 35 um) was broken at either level, and GatPoly meets its minimum.

Every layer from Activ to TopMetal2 but GatPoly needed fill, Metal2 to Metal5 by a factor of two to nearly four.
Release 1.3 fills both levels (next section).

Fill
----

Both levels are filled on their GDS by ``flow/scripts/fill.py``, a KLayout stage that runs after each level's GDS is streamed (``6_nofill.gds`` to ``6_final.gds``).
The fill is written into the GDS alone, in each level's top cell, so the database, netlists and SPEF of a level are those of its routed layout.
OpenROAD's ``density_fill`` was not used: it writes the fill into the database as ``dbFill`` shapes, which OpenRCX drops (``fill_timing_1``), so its extraction would not see the fill either, and the database is what sign-off holds the GDS to.
The kit's own filler script was not used: it fills only inside a seal ring, its fixed tiles at 1.5 to 2 um from the drawn metal leave the routed lanes empty, and its Activ step did not end in 27 minutes on a 3 mm die (the ihp-sg13g2 notes of ``signoff help closing``).

The stage finds every placed master by what it draws: a master that draws the SRAM layer is an SRAM, a master named as a block is a partition, and any other master that draws Activ, GatPoly, Cont, NWell or an implant is a cell.
Metal fill goes over a macro only on the layers that the macro leaves free, so SRAMs take Metal5 and TopMetal1 fill and the partitions take the top's TopMetal2 fill, while Metal1 to TopMetal1 over a partition are the partition's own.
Activ and GatPoly fill go over no cell, SRAM or partition, as ``signoff help decks`` requires, and keep the kit's spaces to the cells' shapes (AFil.c, c1, d, e and i, GFil.d, e and f).
Each layer's free area is cut on a fixed grid from the outline's corner, so that the narrow lanes between wires take fill as well as open ground, and what is narrower than the smallest width is dropped.

.. list-table:: Fill of each layer
   :header-rows: 1

   * - layer
     - largest piece (um)
     - space between pieces (um)
     - space to drawn shapes (um)
     - smallest width (um)
   * - Metal1, Metal5
     - 3.4 x 3.4
     - 0.8
     - 0.5
     - 1.0
   * - Metal2
     - 3.8 x 3.8
     - 0.6
     - 0.5
     - 1.0
   * - Metal3
     - 4.4 x 4.4
     - 0.6
     - 0.44
     - 1.0
   * - Metal4
     - 3.0 x 3.0
     - 0.8
     - 0.5
     - 1.0
   * - TopMetal1
     - 10 x 5
     - 3.0
     - 4.9
     - 5.0
   * - TopMetal2
     - 5 x 10
     - 3.0
     - 4.9
     - 5.0
   * - Activ
     - 4.6 x 4.6
     - 1.0
     - by rule, 0.42 to 1.5
     - 1.0
   * - GatPoly
     - 5.0 x 1.4
     - 10.0
     - 1.1
     - 1.4

The deck holds metal fill to 0.42 um from drawn metal (MnFil.c) and to a width of 5 um (MnFil.a2), and TopMetal1 fill to 3 um (TM1Fil.c) and 10 um (TM1Fil.a1).

Trials on release 1.2's partition
---------------------------------

The first fills ran on the partition of release 1.2 (``make_signoff_12``'s layout), whose rows hold plain fill cells.
The stage's own figures are the fill's share of the outline, and the kit's deck judged the third (``density_3``, 168 s).

.. list-table:: Fill trials on the partition (%, drawn and fill)
   :header-rows: 1

   * - run
     - fill
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Activ
   * - ``density_1``
     - none
     - 25.77
     - 13.76
     - 19.49
     - 11.41
     - 15.31
     - 30.66
   * - ``fill_1``
     - the platform's tiles (2 x 5 um at 1.0 um from metal, 1.2 um apart), the kit's Activ tiles (3.4 um, 1.6 um apart) 1.5 um off every cell
     - 27.10
     - 16.45
     - 20.63
     - 25.79
     - 24.34
     - 31.75
   * - ``fill_2``
     - pieces of up to 3.8 um on a grid, 0.5 um from metal, Activ pieces of up to 3.4 um off every cell at the kit's spaces
     - 45.5
     - 39.9
     - 34.27
     - 57.2
     - 48.8
     - 32.95
   * - ``fill_3`` (``density_3``)
     - the sizes of the table above, Activ pieces of up to 4.6 um 1.0 um apart
     - 42.81
     - 39.95
     - 38.37
     - 49.01
     - 44.81
     - 33.17

``fill_1`` left the routed area almost empty: a 2 um tile with 1 um to each side needs a lane of four free tracks, which Metal2 and Metal3 rarely have.
``fill_2`` met every metal minimum but Metal3's (34.27%), and took Metal4 to within 3 points of its 60% maximum, so ``fill_3`` gives Metal3 larger pieces at 0.44 um and Metal4 smaller ones.
``density_3`` then broke only AFil.g (Activ 33.17%) and TM2.c (TopMetal2 0%), and GatPoly stood at 18.95%.

Activ stayed short in all three, since the rows take 94.5% of the partition's outline and no device fill may go over a cell.
The gain from tiles to pieces and from smaller to larger pieces, 2.5 points in all, was what the halos, channels and core margin could give.
The rows themselves were the cause: they were filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2``, which hold 24% and 30% Activ, where ``sg13g2_decap_4`` and ``sg13g2_decap_8`` hold 49% and 50%.
The rows are now filled with decap cells first (``flow/scripts/load.tcl``, ``route_in_detail``), before detailed routing, so that the router sees their Metal1.
That reroutes both levels from the routing stage on, and leaves placement and the clock tree as they were.
The flow had left decap cells out on the warning that they can break M1.b.
The kit's Metal1, Activ, GatPoly, Cont and filler rule tables, run alone on the new partition's filled GDS with the SRAMs' insides drawn, found 201 M1.b markers (361 s), every one on the seam where bank C's two SRAMs abut, inside the kit's macros, which ``signoff``'s drc takes as black boxes.
None lies at a decap cell.

The final fill (``density_5``, ``density_6``)
---------------------------------------------

``part_final_11`` and ``top_final_22`` are the levels rebuilt with decap cells in the rows, filled by the stage above.
The kit's deck ran alone on each filled GDS, as in ``density_1`` and ``density_2`` (``--density_thr`` of 4 and 6).

.. list-table:: Global density before and after fill (%)
   :header-rows: 1

   * - layer
     - kit minimum
     - kit maximum
     - ``tkx_part`` before (``density_1``)
     - ``tkx_part`` after (``density_5``)
     - ``tkx_top`` before (``density_2``)
     - ``tkx_top`` after (``density_6``)
   * - Activ
     - 35
     - 55
     - 30.66
     - 41.28
     - 27.32
     - 42.35
   * - GatPoly
     - 15
     -
     - 18.84
     - 25.33
     - 17.28
     - 23.92
   * - Metal1
     - 35
     - 60
     - 25.77
     - 42.37
     - 22.73
     - 44.50
   * - Metal2
     - 35
     - 60
     - 13.76
     - 39.94
     - 12.06
     - 44.21
   * - Metal3
     - 35
     - 60
     - 19.49
     - 38.36
     - 16.86
     - 43.86
   * - Metal4
     - 35
     - 60
     - 11.41
     - 49.01
     - 9.82
     - 50.99
   * - Metal5
     - 35
     - 60
     - 15.31
     - 44.81
     - 12.83
     - 48.39
   * - TopMetal1
     - 25
     - 70
     - 5.83
     - 34.74
     - 5.23
     - 34.59
   * - TopMetal2
     - 25
     - 70
     - 0.00
     - 0.00
     - 5.77
     - 35.32

The partition's run took 216 s and broke TM2.c alone.
The top's run took 595 s and broke no rule: no global minimum or maximum, no window rule of any layer and no slit rule.
``density_2`` had taken 3,326 s on the unfilled top and ``density_4`` 459 s on the first filled one; why the filled top runs faster was not looked into.

The partition draws no TopMetal2, since the top owns that layer over the whole die for its supply straps, 2.2 um wide every 37.8 um.
The four partitions sit 551.88 um apart, which is 14.6 strap pitches, so the straps cross each partition at a different place, and a partition's own TopMetal2 fill would have to keep clear of all four sets of straps, which leaves no room.
The top fills TopMetal2 over the partitions instead, between its straps.

What the top's density run reads
--------------------------------

``signoff``'s drc runs the kit's main deck on a copy of the GDS in which the partitions and SRAMs are black boxes, and the density deck on ``files.gds`` itself, which the flow merges with the partition's filled GDS.
So the top's density run reads the partitions' cells with all their fill inside, as ``density_6`` did.
This was read in ``signoff``'s source and seen in ``make_signoff_13``: the layout that its top drc wrote for the density deck (``drc/density.gds``) holds four instances of ``tkx_part``, whose cell holds 61,971 Metal2 fill pieces, the count of the partition's fill stage, beside the top cell's own 101,736.
That is why density is judged at the top, with ``[decks] density = true`` in ``signoff/tkx_top.toml``, and left out of the partition's own sign-off: there it would break TM2.c, and a partition whose drc fails is no longer a verified black box at the top.

The picture ``density/tkx_part_fill_window.png``, drawn by ``density/fill_picture.py`` from ``part_final_11``'s GDS, shows a window of 120 by 80 um above bank C: drawn Metal3 and Metal4 in full colour, their fill pale, and the SRAM's Metal4 supply pins at the bottom.

Filler width and space (``fill_4``, ``filler_rules_1``)
-------------------------------------------------------

The kit's filler width and space rules (MnFil.a1 and MnFil.b on Metal1 to Metal5, TMnFil.a and b, AFil.a1 and b, GFil.b and c) are among its extra rules, which ``signoff``'s drc leaves out at a release of over 10,000 cells.
The layouts were filled after the last run that had the extra rules, so no run had judged the fill by them, and the fill broke them at both levels.

Each layer's pieces are its free area cut on a grid and opened by a square of half the smallest width less one database unit.
A square opening keeps a neck between two corners of the free area that face each other across a diagonal, where the Euclidean width that the deck measures is below 1 um, and where two corners of the drawn metal's keep-out nearly meet, it leaves two fill corners closer than 0.42 um.
The fill stage now measures each layer's pieces as the deck does, with KLayout's width and space checks (Euclidean, touching corners counted), cuts out each place flagged, enlarged by the space rule, opens the rest again, and repeats.
It stops with an error if anything is still flagged after 8 rounds.
The checks put a corner's marker off the 5 nm drawing grid, so each cut is snapped to the grid; the first version of the stage left 746 Metal2 and 308 Metal3 filler pieces off it, which ``signoff``'s release drc flagged on the partition (``metal2_filler_Offgrid``, ``metal3_filler_Offgrid``).
On the layouts of ``part_final_11`` and ``top_final_27`` (``fill_4``) one or two rounds clear every layer:

.. code-block:: text

   fill: Metal2: round 1 cuts 424 width and 280 space misses (46 s)        (tkx_part)
   fill: Metal3: round 1 cuts 384 width and 143 space misses (53 s)
   fill: Metal3: round 2 cuts 4 width and 2 space misses (54 s)
   fill: Metal2: round 1 cuts 226 width and 148 space misses (60 s)        (tkx_top)
   fill: Metal2: round 2 cuts 4 width and 0 space misses (63 s)

The picture ``density/tkx_part_filler_cut.png``, drawn by ``density/fill_picture.py`` (``-rd layers=10``) over the window from (1790, 250) to (1803, 261) um of the partition, shows drawn Metal2 in full colour and its fill pale, with release 1.4's fill on the left and the new fill on the right.
In the middle, two pieces joined at a step of 0.175 um, whose neck measures 0.83 um from corner to corner, an M2Fil.a1 marker at (1796.3, 255.5); the cut round took out the upper piece, whose remainder was then narrower than 1 um, and trimmed the lower one.

.. figure:: density/tkx_part_filler_cut.png

   Metal2 and its fill of ``part_final_11`` at (1790, 250) to (1803, 261) um, filled by release 1.4's stage (left) and by ``fill_4`` (right).

The kit's extra rules (``sg13g2_maximal.drc``, deep mode) ran on the filler layers and TRANS cut out of each level's filled GDS, flattened, with release 1.4's fill and with the new one (``filler_rules_1``, 8 s and 25 s).
The top's cut holds the four partitions' fill beside its own, since its drc in ``signoff`` takes the partitions as black boxes.

.. list-table:: Filler rule markers, release 1.4's fill and the new fill
   :header-rows: 1

   * - rule
     - ``tkx_part``, release 1.4
     - ``tkx_part``, new
     - ``tkx_top`` cell, release 1.4
     - ``tkx_top`` with partitions, new
   * - M2Fil.a1, M2Fil.b
     - 424, 280
     - 0, 0
     - 226, 148
     - 0, 0
   * - M3Fil.a1, M3Fil.b
     - 384, 143
     - 0, 0
     - 124, 55
     - 0, 0
   * - M4Fil.a1, M4Fil.b
     - 50, 16
     - 0, 0
     - 26, 9
     - 0, 0
   * - M5Fil.a1, M5Fil.b
     - 10, 2
     - 0, 0
     - 4, 0
     - 0, 0
   * - every other filler rule of the deck
     - 0
     - 0
     - 0
     - 0

The partition's release 1.4 column is its GDS to the byte (SHA-256 ``29a427c7...``, filled again here by release 1.4's stage).
The new column is the stage before the cuts were snapped to the grid; the snapped fill (``4d2fa1f0...``) gives the same counts of cuts and pieces, and no marker of the extra rules or of the main deck's grid table on its filler layers.
The release 1.4 column of the top holds the top cell's own fill only, since its cut was made on the new partitions.
Release 1.4's partitions thus hold 1,309 markers each and its top cell 592.
The cuts took 0.07 points of the partition's outline off Metal2 and 0.06 off Metal3, and less elsewhere (Metal2 450,929 against 452,193 um2, Metal3 324,984 against 325,866 um2); Metal1, TopMetal1, TopMetal2, Activ and GatPoly lost nothing.

``scripts/check_fill_rules.sh`` runs the fill stage on a routed-like test layout of 300 by 300 um, with wires on the Metal1 to Metal5 tracks, cut straps on the top metals and placed cells, and then the kit's extra rules and the filler and grid tables of its main deck on it, in 15 s.
It is in CI with two planted faults, the fill without its cut rounds (10 filler rules broken) and the cuts left off the grid (5 filler layers off the grid) (``own_checks.rst``).

``signoff``'s release run leaves the extra rules out at a level of over 10,000 cells whatever ``[decks] extra_rules`` says (its drc notes ``the kit's extra rules were not run: this is a release of over 10,000 cells``), and a run without the release bars runs them.
``make signoff`` therefore also runs ``signoff run --only drc`` at each level, and passes only on its ``PASS  drc`` line.

Sign-off of the new fill
------------------------

The working build of commit 66153ac, built from an empty folder on this machine, holds the layouts of ``part_final_11`` and ``top_final_27`` to the byte (the partition's and top's databases, netlists and extractions have ``make_signoff_14``'s SHA-256, and every view equals the committed one); only the GDS differ.

.. code-block:: text

   part_signoff_24   release run, first version of the cuts: FAIL drc, 746 metal2_filler_Offgrid and 308 metal3_filler_Offgrid
   part_signoff_25   release run on 66153ac's fill:  SIGNOFF FAIL, record alone (drc PASS, 1,166 s)
   part_signoff_26   release run on 66153ac's fill:  SIGNOFF PASS tkx_part: 32 passed (drc 638 s, faults 3 of 3)
   part_drc_extra_1  signoff run --only drc, extra rules run:  PASS drc 3 of 3 items, 3,209 s (extra deck 2,983 s, 30 filler rules, no marker)
   top_drc_extra_1   signoff run --only drc, extra rules and density deck:  PASS drc 3 of 3 items, 1,722 s

``part_signoff_25`` failed ``record`` alone, on the new bench figure ``bench_dr03_bound_hold_judged``, which ``signoff run --only bench --record`` then wrote into ``runs/signoff.csv`` at both levels.
``top_drc_extra_1`` took the partitions as black boxes on ``part_signoff_25``, whose drc and lvs passed on the same partition GDS.
In the working build the top's release run was not run on the new GDS; the project's own checks that ``make signoff`` runs before the top's release run passed, 23 of 23 with their planted faults (``fill_timing_4`` among them).
``make_signoff_15``, one ``make signoff`` from a clean checkout of 93fa6c0, then built both GDS to the byte again and signed off both levels on them: ``SIGNOFF PASS`` at both, the kit's extra rules with no marker at both (``part_drc_extra_2``, ``top_drc_extra_2``), the top's strict antenna deck with no item, and 34 of 34 own-check steps (``release_1.5.rst``).
