Project checks
==============

These are the project's own checks of what ``signoff`` does not measure, run on the layouts of runs ``part_final_3`` and ``top_cts_14``.
``make signoff`` runs each of them, and each with its planted fault, after ``signoff run`` (``scripts/signoff_checks.sh``).

.. list-table::
   :header-rows: 1

   * - check
     - command
     - input
     - result
     - planted fault
   * - scan shift through every chain (DR-11)
     - ``scripts/run_scan_shift.sh tkx_part build/tkx_part/6_final.odb``
     - routed partition
     - 4 chains of 700, 700, 700 and 698 flops, each shows its own stream after its length, no X
     - a cut scan input in chain 1 (CI, on the placed partition) and chain 16 of the top: caught
   * - scan shift, top
     - ``scripts/run_scan_shift.sh tkx_top build/tkx_top/place.odb build/tkx_part/place.odb``
     - placed top and partition (an earlier placement); on the routed top and partition (``6_final.odb`` of both) all 18 chains pass too, chain 16 with 2,121 flops
     - 18 chains pass: 16 through the partitions, 2,116 flops on ``clk`` and 78 on ``hclk``
     - caught
   * - four-state reset simulation
     - ``scripts/run_reset_x_sim.sh``
     - RTL as Yosys elaborates it, in Icarus
     - no control output unknown after reset (162 ``clk`` and 110 ``hclk`` edges, 8 reads)
     - ``east_valid`` register without reset: caught
   * - floorplan and scan targets, routed partition
     - ``TKX_CHECK_STAGE=routed flow/scripts/check_floorplan.tcl``
     - ``build/tkx_part/6_final.odb``
     - utilization 52.49% (52% to the nearest percent), pin sides, macro row, four chains of equal length, routing layers
     - a macro turned to R0: caught
   * - outline and channels
     - ``flow/scripts/check_outline.tcl``
     - ``build/tkx_top/cts.odb``
     - 3,713.76 x 2,475.90 um (1.5000 to 1), channels of 37.80 um
     - die 100 um wider and one partition 10 um lower: both caught
   * - current density of the grid
     - ``scripts/check_current_density.py --ir build/signoff/tkx_part/ir``
     - signoff's current files of ``part_signoff_3``
     - worst use 33.5% of Metal1's DC limit (judged at its narrowest width), vias 4.1%, TopVia1 2.9%
     - currents scaled to twice the limit, and a row without its current: both caught
   * - flat timing across the hierarchy
     - ``scripts/flat_timing.sh``
     - signoff's netlists and parasitics of both levels
     - ``flat_timing_top3`` ran and failed on the partition's own setup miss (-1.142 ns at slow); across a partition's edge setup +0.266 ns and hold +0.169 ns (the first run, on the builder's tree, read -1.089 and -0.453 ns)
     - a partition without its SPEF and 20 ns on a crossing wire: both caught on the routed levels
   * - antenna ratios under a strict copy of the kit's deck
     - ``scripts/check_strict_antenna.sh build/tkx_top/6_final.gds tkx_top``
     - ``6_final.gds`` of ``part_final_3`` and of ``top_final_2``
     - partition: no item; top failed: 5 input buffers of the partitions over 220 (worst 287.3), 2 SRAM gates at 204.6 and 204.1 tolerated
     - a gate on a 400 um2 Metal1 plate without a diode, and the same gate with a diode that only Metal2 joins: both caught
   * - the top's timing models against the routed top
     - ``scripts/check_timing_model.sh``
     - ``views/tkx_top/tkx_top_{slow,fast}.lib`` against ``build/tkx_top/6_final.v`` with its slow and fast extraction
     - ``make_signoff_10``: 1,796 figures (setup, hold, clock-to-output, in-to-out at every west, east and AHB port) within 2 ps, worst 0.27 ps; ``make_signoff_9`` failed 1 at 2.00 ps and ``timing_model_1`` on the older models 932 (``timing_model/README.rst``)
     - the setup of ``west_data[7]`` raised by 0.2 ns in a copy of the slow model: caught
   * - the partition's timing models against the routed partition
     - ``scripts/check_timing_model.sh --level tkx_part``
     - ``views/tkx_part/tkx_part_{slow,fast}.lib`` against ``build/tkx_part/6_final.v`` with its slow and fast extraction
     - ``timing_model_5``, after release 1.1 and on its partition: fail, 376 of 2,010 figures outside 2 ps, all the fast clock-to-output minimum of the edge rows, up to 696 ps late, since the partition's views keep ``write_timing_model``'s longest-path tables; a trial with the clock arcs timed again passes with every figure within 0.01 ps (``timing_model_6``, ``timing_model/README.rst``). It was added after ``make_signoff_10`` and is not among its 22 checks.
     - the setup of ``in_data[7]`` raised by 0.2 ns in a copy of the slow model: caught on the committed views (377 outside) and on the trial models (that one figure alone)
   * - supplies, footprint and leakage of the timing views
     - ``scripts/check_view_supply.sh``
     - ``views/LEVEL/LEVEL_{slow,typ,fast}.lib`` of both levels against their LEF's ``SIZE``, their supply pins and a fresh ``report_power`` of each final database, and each view read by ``sta``
     - on ``part_final_11`` and ``top_final_22``: PASS at every corner of both levels, area 1,727,308.8 and 9,194,898.4 um2, leakage within 0.1% of the layout's
     - release 1.2's views (``--commit 9388c7a``): every item fails at every corner (no ``pg_pin``, area below the footprint, no leakage, ``VDD`` and ``VSS`` read as signal inputs)
   * - timing with the fill's capacitance
     - ``scripts/fill_timing.sh``, after ``make part-fill-parasitics top-fill-parasitics``
     - each level's netlist with its extraction without fill and with its top cell's metal fill as grounded wires, at slow, typical and fast in both modes, flat at slow and fast, and the row inputs
     - ``fill_timing_2``: PASS, worst setup with fill +0.099 ns (partition, slow) and hold +0.011 ns (partition and flat, fast); ``fill_timing_1`` on release 1.2's partition failed at -0.034 ns on ``north_row_out[41]`` (``fill_timing.rst``)
     - ``--fault --part-only``, the extraction without fill given as the fill extraction: fails on the 1% capacitance test
   * - the fill stage against the kit's filler rules
     - ``scripts/check_fill_rules.sh``, in CI
     - ``flow/scripts/fill.py`` on a routed-like test layout drawn by ``tests/fill/make_layout.py`` (300 by 300 um, 29,150 fill pieces on 9 layers), judged by the kit's extra rules and the filler tables of its main deck
     - ``fill_rules_1``: PASS, no filler rule broken; release 1.4's fill on the same layout breaks M1Fil.a1 to M5Fil.b (10 rules, 234 markers)
     - ``--fault PATCH``, each also a ``[[fault]]`` of ``signoff/tkx_part.toml``: the fill without its cut rounds (``fill_opening_only``), caught with 10 rules broken, and the cuts off the drawing grid (``fill_cut_off_grid``), caught with 286 off-grid markers on Metal1 to Metal5

The check of the routed partition's scan chains first stopped at the first hold delay cell on a chain (``chains {0 0 0 0}``), because it followed only buffers; it now follows any tree of buffers and delay cells to the next scan input.
The outline check's planted fault first crashed on ``odb::Rect_create`` before it judged anything; it now builds the spoiled die with ``odb::new_Rect`` and fails on both faults.

Output excerpts:

.. code-block:: text

   scan shift: simulated in 16 s
   chain  length  marker  clock   result
       0     700     700  clk     PASS
       3     698     698  clk     PASS
   scan shift: all 4 chains passed

   check_outline: pass die 3713.76 x 2475.90 um, 1.5000 to 1
   check_outline: FAIL die 3813.76 x 2475.90 um is 1.5404 to 1, not 3 to 2      (planted)

   Metal1  401738  13366  0.3348  1  33.48 ok  20.60  mA/um
   CURRENT DENSITY PASS

Flat timing shows what neither level's own run can: at the fast corner the partitions' registers are clocked 1.3 to 1.5 ns before the top's, since the top's tree was balanced against the partition's slow-corner insertion (2.20 ns), while at the fast corner the partition's insertion is 1.29 ns and the top's tree shrinks less.

.. code-block:: text

   flat: func fast:   clock  level      regs      min     mean      max   vs top
   flat: func fast:   clk    top        2123    2.789    3.352    3.950   +0.000
   flat: func fast:   clk    u_part0    2802    1.595    1.817    2.019   -1.535
   flat: func fast:   clk    u_part2    2802    1.812    2.035    2.236   -1.317
   flat: func fast:     -0.453 ns  u_part0 to top  (u_part0/u_survivor_slots/surv_valid$_DFFE_PN0P_/Q to u_east/_3964_/D)
   FLAT TIMING FAIL: negative slack in 3 of 3 runs

``flat_timing_top3`` times ``top_final_2``, whose own trunk balances the taps at the slow corner, against the partition of ``part_final_3`` (``scripts/flat_timing.sh --work build/flat_timing_top3 build/signoff/tkx_part build/signoff/top_signoff_3``).
The partitions' registers now lie within 0.13 ns of the top's mean at the slow corner and 0.04 ns at the fast one, and every path through a partition's edge meets setup and hold.
What fails is the partition's own setup miss, which its own sign-off reports too.

.. code-block:: text

   flat: func fast:   clock  level      regs      min     mean      max   vs top
   flat: func fast:   clk    top        2123    1.343    1.507    1.686   +0.000
   flat: func fast:   clk    u_part0    2802    1.323    1.545    1.747   +0.038
   flat: func fast:   clk    u_part1    2802    1.248    1.471    1.672   -0.036

   run         result             setup  setup tns      hold   hold tns    x setup     x hold  unann unconst
   func_slow   NEGATIVE SLACK    -1.142   -782.473     0.146      0.000      0.266      0.530      0      0
   func_fast   met                0.660      0.000     0.036      0.000      3.546      0.169      0      0
   shift_fast  met               31.941      0.000     0.036      0.000     35.072      0.169      0      1
   FLAT TIMING FAIL: negative slack in 1 of 3 runs

Strict antenna ratios
---------------------

OpenROAD's abstract of the partition carries no antenna values, so a top net that enters a partition can break the antenna rule in the GDS while the router's check passes.
On ``top_final_2`` the router's check found none.
The kit's ``antenna.drc`` passes most such nets too, because it judges a gate whose net reaches a driver's diffusion anywhere against the limit with a diode (Ant.e, 20,000), even when only a higher metal joins that diffusion (``signoff help closing``, section ihp-sg13g2).

``scripts/check_strict_antenna.sh GDS TOPCELL`` writes a copy of the kit's deck to ``build/strict_antenna/TOPCELL/`` at run time and runs it in klayout.
In the copy every gate is held to the limits without a diode (Ant.b 200 for metal, Ant.d 20 for vias), and a layer's area counts unless the layers up to it already join more than 0.16 um2 of diffusion.
The script reads the whole report and lists each rule's violations with their ratios and places.
A ratio up to 220 against the limit of 200 may stand and is listed as tolerated.
The report gives no ratio for Ant.a, Ant.c and Ant.g to Ant.i, so every item of those rules counts as a violation.
The exit status is 0 for no violation and 1 for violations.
It is 2 when the check cannot run: no klayout or deck, no GDS, a deck edit that no longer applies, a crash, an error in klayout's log, a time-out (3 hours, set by ``--timeout`` or ``STRICT_ANTENNA_TIMEOUT``), or a report that is incomplete or cannot be parsed.
Note that klayout exits with 0 when the deck cannot write its report, so the log is checked as well.

``--fault`` draws small layouts with klayout's Python, with the layers taken by name from the kit's ``sg13g2.lyp``, and runs the check on each.
One gate of 0.078 um2 is joined through a contact to a Metal1 plate:

.. list-table::
   :header-rows: 1

   * - layout
     - ratio
     - expected exit
     - result
   * - 400 um2 plate, no diode
     - 5,128
     - 1
     - 1, Ant.b_Metal1 to Ant.b_TopMetal2
   * - 400 um2 plate, 1 um2 diode joined only by Metal2
     - 5,128
     - 1
     - 1 (the kit's deck passes it)
   * - 1 um2 plate
     - 13
     - 0
     - 0
   * - 16.38 um2 plate
     - 210
     - 0
     - 0, 7 items tolerated
   * - missing GDS
     -
     - 2
     - 2

``--fault`` itself exits with 0 only when every run ends as expected, and ``make signoff`` runs it as ``strict-antenna-fails-on-bad-input``.
A wrong top cell and a time-out of 4 s both ended with exit 2 as well.

The deck runs in a single thread in klayout's deep mode, whatever ``--threads`` asks for.
The two strict runs ran at once, on a machine loaded by other jobs:

.. list-table::
   :header-rows: 1

   * - GDS
     - deck
     - time (s)
     - peak memory (GB)
     - result
   * - ``part_final_3``
     - strict copy
     - 684
     - 2.5
     - no item
   * - ``top_final_2``
     - kit's ``antenna.drc``
     - 1,264
     - 6.0
     - no item
   * - ``top_final_2``
     - strict copy
     - 1,267
     - 3.3
     - 64 items on 7 inputs: 46 violations, 18 tolerated

Every failing gate is the input buffer behind a partition's row pin.
The three ``south_row_in[76]`` pins are driven by the partition below, and the two ``north_row_in`` pins of ``u_part3`` by tie-low cells of the top.
The kit's deck passes all of them.

.. list-table::
   :header-rows: 1

   * - pin
     - buffer
     - ratio
     - first over 200 at
   * - ``south_row_in[76]`` of ``u_part1``, ``u_part2`` and ``u_part3``
     - ``input2135`` (``sg13g2_buf_1``)
     - 287.3
     - Metal3
   * - ``north_row_in[59]`` of ``u_part3``
     - ``input2021`` (``sg13g2_buf_1``)
     - 235.8
     - Metal4
   * - ``north_row_in[62]`` of ``u_part3``
     - ``input2025`` (``sg13g2_buf_2``)
     - 220.8
     - Metal4

On the ``south_row_in[76]`` nets, Metal3 alone gives 225.4 and Metal2 61.2.
None of the top's 578 antenna cells is on a row pin's net.
The tolerated gates lie inside the SRAMs ``u_merge/u_readout0/u_macro`` (204.6) and ``u_merge/u_readout1/u_macro`` (204.1).

.. code-block:: text

   strict_antenna: read build/strict_antenna/tkx_top/report.lyrdb: top cell tkx_top, 31 rules, 64 items
   Ant.b_Metal3     limit 200: 6 violations, 2 tolerated
       violation  ratio 287.3       tkx_top (570.365, 1724.715)
       tolerated  ratio 204.2       tkx_top (1441.460, 2364.278)
   Ant.b_Metal4     limit 200: 10 violations, 4 tolerated
       violation  ratio 287.3       tkx_top (570.365, 1724.715)
       tolerated  ratio 204.1       tkx_top (2312.000, 2332.490)
   STRICT ANTENNA FAIL: 46 violations in 5 rules at 10 places, 18 tolerated (ratio up to 220 against 200)

Checks on the final layouts
---------------------------

The own checks ran again on the layouts of commit b513002 (``part_final_7`` and ``top_final_6``), with sign-off's netlists, parasitics and current files from the two runs of record.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 chains of the partition and 18 of the top pass
   * - outline and channels
     - pass, 3,713.76 x 2,475.90 um, channels 37.8 um
   * - floorplan and scan targets of the routed partition
     - fail: utilization 52.8% against 52% (51.5 to 52.5); the other seven targets pass
   * - current density
     - pass: 33.5% of Metal1's limit in the partition, 42.1% in the top
   * - flat timing (``flat_timing_7``)
     - fail: setup -0.013 ns at slow on the top's ``west_ready`` alone; through partition edges +1.028 ns setup and +0.190 ns hold
   * - strict antenna deck
     - partition: no item (724 s); top: fail, 30 items at 6 places, ratio 281.5 (1,384 s)

.. code-block:: text

   flat: func slow:   clk    top        2123    2.759    3.443    4.137   +0.000
   flat: func slow:   clk    u_part2    2802    2.738    3.194    3.506   -0.249
   flat: func fast:   clk    top        2123    1.186    1.530    1.847   +0.000
   flat: func fast:   clk    u_part2    2802    1.268    1.490    1.694   -0.040
   func_slow   NEGATIVE SLACK    -0.013     -0.013     0.136      0.000      1.028      0.517      0      0
   func_fast   met                0.582      0.000     0.036      0.000      3.559      0.190      0      0
   FLAT TIMING FAIL: negative slack in 1 of 3 runs

   check_floorplan: FAIL utilization 52.8% is not 52%

On ``top_final_6`` the strict deck's findings fell from 46 violations at 10 places to 30 at 6, once the partition's LEF carried its pins' gate areas.
The tied-low ``north_row_in`` pins and the readout buffers' gates no longer show.
What is left are the input buffers behind ``south_row_in`` pins of ``u_part1`` to ``u_part3`` (x 642.8 um, 15 um inside each partition), whose nets cross a channel with no rows for a diode:

.. code-block:: text

   Ant.b_Metal3     limit 200: 6 violations, 0 tolerated
       violation  ratio 281.5       tkx_top (642.845, 1728.480)
   STRICT ANTENNA FAIL: 30 violations in 5 rules at 6 places, 0 tolerated (ratio up to 220 against 200)

Checks on the top of ``top_final_8``
------------------------------------

The own checks ran on the top built at commit 064bf4d (``top_final_8``) and the partition of ``part_final_7``, with sign-off's netlists, parasitics and current files from the runs of record ``part_signoff_8`` and ``top_signoff_8``.
The planted-fault runs were not repeated; the scripts are unchanged since they were seen to fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 18 chains of the top pass
   * - outline and channels
     - pass, 3,713.76 x 2,475.90 um, channels 37.8 um
   * - current density
     - pass: 61.4% of Metal1's limit in the top (a segment judged as the narrowest wire), 33.5% in the partition
   * - flat timing (``flat_timing_8``)
     - pass: +0.024 ns setup at slow, +0.088 ns hold at fast; through partition edges +0.615 ns setup and +0.208 ns hold
   * - strict antenna deck
     - top: fail, 78 items at 18 places (1,474 s)

.. code-block:: text

   flat: func slow:   clk    top        2123    2.856    3.513    4.250   +0.000
   flat: func slow:   clk    u_part2    2802    2.772    3.228    3.540   -0.285
   func_slow   met                0.024      0.000     0.282      0.000      0.615      0.552      0      0
   func_fast   met                0.757      0.000     0.088      0.000      3.568      0.208      0      0
   shift_fast  met               31.829      0.000     0.088      0.000     35.094      0.208      0      1
   FLAT TIMING PASS

   Ant.b_Metal3     limit 200: 6 violations, 0 tolerated
       violation  ratio 281.5       tkx_top (642.845, 1728.480)
   Ant.b_Metal4     limit 200: 18 violations, 0 tolerated
   STRICT ANTENNA FAIL: 78 violations in 5 rules at 18 places, 0 tolerated (ratio up to 220 against 200)

The six places of ``top_final_6`` are still there: the gate of ``input2153`` (``sg13g2_buf_1``) behind ``south_row_in[92]`` of ``u_part1`` to ``u_part3``.
Its net comes from ``output2257`` of the partition below, whose route runs up to Metal4 for 8 um beside the driver and then 234 um along the partition's north edge on Metal3 to the pin.
While Metal3 is etched, that Metal3 hangs on the gate of the partition above and on no diffusion; the partition alone shows nothing, since its output pin has no gate behind it there.
A diode beside each row input in the partition, or a Metal4 jumper across the channel at the top, would break it; neither has been built.

The twelve new places are the gate fingers of one SRAM input at (993 to 995, 1343) inside ``u_part2`` (Metal3 113.6 and Metal4 127.8, 241.7 in all), under the pins of ``u_heap/u_bank_a``.
The other three partitions and the partition alone do not show them, and the top's own shapes in that window are only the grid's TopMetal2 and TopVia2 and the boundary layer; the cause is not traced.

Checks on ``part_final_8``, ``top_final_9`` and ``top_final_10``
------------------------------------------------------------------

``make signoff`` on commit 387fab9 ran the partition's own checks on ``part_final_8`` and the top's floorplan and scan checks on ``top_final_9`` (``runs/make_signoff.rst``); the strict antenna deck ran on ``top_final_9`` apart, from the same GDS (1,750 s).
On ``top_final_10`` (one clock buffer more, commit bcd00c7) the top's outline, scan shift and strict antenna checks ran again by hand, and flat timing and current density after its signoff run, with the results below.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets of the routed partition
     - pass: utilization 52.4%, and the other seven targets
   * - outline and channels
     - pass, 3,713.76 x 2,475.90 um, channels 37.8 um
   * - scan shift
     - 4 chains of the partition and 18 of the top pass
   * - strict antenna deck
     - partition: no item (828 s); top: no violation, 10 items tolerated at 202.3, on ``top_final_9`` (1,750 s) and on ``top_final_10`` (1,458 s)
   * - current density
     - partition: pass, 18.9% of Metal1's limit; top: pass, 32.4% of Metal1's limit (on ``top_final_10``)
   * - flat timing
     - pass on ``top_final_10``: +0.011 ns setup at slow, +0.043 ns hold at fast; through partition edges +0.820 ns setup and +0.171 ns hold (its planted-fault run was not repeated on this layout; it passed in ``make_signoff_1`` on the same script)

.. code-block:: text

   func_slow   met                0.011      0.000     0.260      0.000      0.820      0.482      0      0
   func_fast   met                0.801      0.000     0.043      0.000      3.310      0.171      0      0
   shift_fast  met               31.817      0.000     0.043      0.000     34.836      0.171      0      1
   FLAT TIMING PASS

.. code-block:: text

   check_floorplan: pass utilization 52.4%
   check_floorplan: all targets met in build/tkx_part/6_final.odb

   STRICT ANTENNA PASS: no violation, 0 tolerated (ratio up to 220 against 200)
   strict_antenna: build/tkx_part/6_final.gds done in 828 s

   Ant.b_Metal3     limit 200: 0 violations, 2 tolerated
       tolerated  ratio 202.3       tkx_top (46.765, 1308.680)
       tolerated  ratio 202.3       tkx_top (46.765, 1310.645)
   STRICT ANTENNA PASS: no violation, 10 tolerated (ratio up to 220 against 200)

The 78 items of ``top_final_8`` are gone: the diodes beside the partition's input gates join the row inputs' gates and the clock input's buffer at their first metal.
The twelve gate fingers in ``u_part2`` that the record above left untraced are not an SRAM input: reading the partition's database at that place finds ``wire25236``, an ``sg13g2_buf_16`` whose input is the clock port's net, 813 um from the west-edge pin.
Its gate carries the partition's clock wire and, through the pin, the top's; why only ``u_part2``'s copy crossed 200 was not traced, and with the diode beside it no copy shows.
The two tolerated gates, at 202.3 against the 220 that may stand, lie in the top's west strip, at every layer from Metal3 up; they are listed here as the deck's closest approach and were not traced further.

Checks on ``part_final_9`` and ``top_final_12``
-----------------------------------------------

``make_signoff_4`` (``runs/make_signoff.rst``) ran the partition's checks and the planted faults of the strict antenna, reset and current density checks; the top's checks and the rest ran by hand in the same clone on ``top_final_12``, in the order of ``scripts/signoff_checks.sh``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets of the routed partition
     - pass: utilization 52.4%, and the other seven targets
   * - outline and channels
     - pass, 3,713.76 x 2,475.90 um, channels 37.8 um; the spoiled top fails on its shape and one channel
   * - scan shift
     - 4 chains of the partition and 18 of the top pass; the fault on chain 16 is caught
   * - four-state reset simulation
     - pass; its planted fault is caught
   * - strict antenna deck
     - partition: no item (711 s); top: no violation, 10 items tolerated at 202.0 to 202.3 (1,176 s); the planted faults are caught
   * - current density
     - partition: pass, 18.9% of Metal1's limit; top: pass, 45.2% of Metal1's limit; both planted faults are caught
   * - flat timing
     - pass: +0.077 ns setup at slow, +0.090 ns hold at fast; through partition edges +0.770 ns setup and +0.179 ns hold; both planted faults are caught

.. code-block:: text

   func_slow   met                0.077      0.000     0.260      0.000      0.770      0.495      0      0
   func_fast   met                0.802      0.000     0.090      0.000      3.310      0.179      0      0
   shift_fast  met               31.761      0.000     0.090      0.000     34.836      0.179      0      1
   FLAT TIMING PASS
   flat: fault 2 caught: crossing setup slack 0.770 ns before, -20.229 ns after
   FLAT TIMING FAULTS: all 2 caught

   Ant.b_Metal4     limit 200: 0 violations, 2 tolerated
       tolerated  ratio 202.3       tkx_top (1407.740, 2364.278)
       tolerated  ratio 202.3       tkx_top (1407.740, 2366.090)
   STRICT ANTENNA PASS: no violation, 10 tolerated (ratio up to 220 against 200)

Flat timing reads the top's setup 11 ps below the top's signoff run (+0.077 against +0.088 ns), since it times the partitions' insides with the top's wires around them.
The tolerated gates were traced this time by reading the layouts at their places.
On ``top_final_12`` they lie inside the readout SRAM ``u_merge/u_readout0/u_macro`` (mirrored, its pins on its north edge), 0.3 um west of its pin ``A_DIN[28]``, whose net is ``u_merge/net7024``.
On ``top_final_10`` they were the input gate of the delay cell ``hold8330`` (``sg13g2_dlygate4sd3_1``), whose input is the top's input port ``west_data[100]``: Metal2 and Metal3 from the west edge, with no driver's diffusion in the top's GDS.
Neither has a diode beside it; both stand under the 220 that may stand.

The same checks ran again inside ``make_signoff_5`` (``make_signoff.rst``), on the same layouts rebuilt bit for bit from a clean checkout of 6e2446d, with sign-off's files from ``part_signoff_13`` and ``top_signoff_12``: all 20 steps of ``scripts/signoff_checks.sh`` passed with the same figures (flat timing +0.077/+0.090 ns, through partition edges +0.770/+0.179 ns; strict antenna: partition no item, top 10 tolerated at 202.0 to 202.3; current density 18.95% and 45.24% of Metal1's limit), and every planted fault was caught.

``make_signoff_6`` (``make_signoff.rst``) ran the checks again on the new layouts ``part_final_10`` and ``top_final_13``, with sign-off's files from ``part_signoff_14`` and ``top_signoff_13``.
All of them passed, and every planted fault was caught: flat timing +0.192/+0.038 ns, through partition edges +0.779/+0.159 ns; the strict antenna deck found no item at either level, the top's readout buffers now having their diodes; current density 19.57% and 42.21% of Metal1's limit; scan shift through 4 and 18 chains.
The one failed step of that run was the top's whole signoff run (``top_signoff_13``, ``electrical``).

Release 1.1 added one check, the split counter's unit bench (``scripts/run_counter_unit.sh``, in CI), which compares both counter widths with a 32-bit reference over 200,000 cycles of random steps and loads and fails on a copy that leaves the waiting carry out of the count.
``make_signoff_9`` ran every check of ``scripts/signoff_checks.sh`` on the partition of release 1.0 and the top ``top_final_20``: 21 passed and 1 failed, and every planted fault was caught.
The failure is the top's timing-model check, on one of its 1,796 figures (``ahb_hrdata[3]``, slow clock to output, 2.00 ps against 2 ps; ``top_route.rst``).
The strict antenna deck found no item at either level, the top's current density was at most 61.4% of Metal1's limit, and flat timing read +0.325 ns and +0.038 ns.

After it, the top's models were timed again on the extracted layout (``timing_model_4``), and the proof that ``segment_end_q`` needs no reset was added (``scripts/run_segment_end_proof.sh``, in ``make formal`` and CI, with a planted non-equivalent copy that it must reject; ``bench.rst``).
``make_signoff_10`` then ran every check of ``scripts/signoff_checks.sh`` on commit a6259e0: all 22 passed, and every planted fault was caught.
The timing-model check passed with every figure within 0.27 ps, and the other figures are ``make_signoff_9``'s.

Release 1.4: the current density check at the top (``current_density_1``)
--------------------------------------------------------------------------

On ``top_signoff_23``'s current files the check could not run: 94,955 of the top's 938,568 Metal1 segments lay on no one shape of their net, above the 10% that it took as the sign of a layout other than the one solved.
Every one of them had each end on a shape of its net, and 94,876 of them run on a slant: they are the solver's links from a cell's supply pin to its rail, which the dump of pins and special wires holds at both ends but no single box holds whole.
The partition has as many: 110,961 of its 1,112,185 (10.0%), so it passed by a hair.
The check now calls a segment stray when an end lies on no shape of its net, and stops when strays pass 1% of a layer's segments; a segment that no one shape holds is still judged as the layer's narrowest wire or as one cut, as before.
Its fault run gained a third copy, every node moved 1.26 um up, which must end in COULD NOT RUN on strays; it does (921,879 of 1,112,185 Metal1 segments stray), and the two old faults are caught as before (``CURRENT DENSITY FAULTS: 3 of 3 caught``).
On ``top_signoff_23``'s files the top then passes with no stray segment:

.. code-block:: text

   layer       segments  assumed   stray      worst    limit   use %      shaped %  where
   Metal1        938568    94955       0     0.9569        1   95.69 ok      63.62  mA/um, VSS (1891.21, 2397.01) to (1891.42, 2396.03), judged as the narrowest wire or one cut
   TopVia2         2986        1       1     0.3068       10    3.07 ok       3.07  mA/cut, VSS (535.6, 2379.88) to (535, 2379.88)
   CURRENT DENSITY PASS

The worst Metal1 figure, 95.69% of the limit, is a pin-to-rail link judged at Metal1's narrowest width; the worst segment on a drawn shape uses 63.62%.
Release 1.2's top read 54.5% at worst, before the decap rows and the fill cells.
The partition reads 27.46% (18.10% on drawn shapes), with no stray segment.
