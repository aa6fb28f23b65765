Partition timing closure
========================

Runs ``part_cts_6`` to ``part_cts_14``, ``part_route_3`` to ``part_route_6``, ``part_eco_3`` to ``part_eco_6``, ``part_final_4`` to ``part_final_6`` and ``part_signoff_4`` to ``part_signoff_6``: ``make part-final part-abstract`` at eight threads, then ``signoff run signoff/tkx_part.toml --only slack,electrical``.
``part_cts_6``, ``part_cts_7`` and ``part_cts_10`` to ``part_cts_12`` were clock-tree stages in a scratch session, on the placements of ``part_place_8`` and ``part_place_10``.
Placement's own figures did not change (-0.079 ns at 50%, ideal clocks).

Where the worst paths lost their time
-------------------------------------

``part_signoff_3`` missed setup at 257 endpoints, and 244 of them start at one flop, ``u_heap/g_unit[2].g_forward.forward_left``, and run through ``u_heap/g_unit[2].u_select`` into ``level2`` and ``op_value``.
The select unit is spread over about 420 um, and a few small gates drive its long nets:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        5  146.5101    1.9810    1.6129    5.6472 v u_heap/g_unit[2].u_select/_1089_/Y (sg13g2_nand3_1)
        6  135.9259    0.6666    0.5532    9.3375 v u_heap/g_unit[2].u_select/_1903_/Y (sg13g2_nand2_2)
                                          -1.1424   slack (VIOLATED)

The database of ``part_final_3`` reads -0.174 ns with the placement estimate, -0.665 ns with the flow's extraction and -1.142 ns at sign-off.
The last step is sign-off's own scaling, since its slow corner reads the same extraction with 12% more capacitance and its fast corner with 12% less (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF files).
The flow estimated and reported every corner at the nominal capacitance.

Why repair left them
--------------------

The tree stage repaired setup with no margin, against an estimate 0.5 ns better than the routed wires and 1 ns better than sign-off.
The path met there, and the 1.4 ns slew of the ``sg13g2_nand3_1`` stayed under Liberty's limit of 2.5 ns, so neither repair looked at it.
The kit has no larger NAND3 or O21AI, and only buffering could have helped.
Footprint matching was not the cause, since the kit's footprints group the drive strengths of each function (only the NAND2B and the tristate inverters differ by size).

The ECO stage does not close the gap either.
Its fresh global route puts the clock tree up to 0.66 ns later than extraction does (``u_tile_store/m_column[0]`` at 2.77 against 2.11 ns in the database of ``part_cts_5``), so in ``part_eco_3`` it read -0.436 ns where the route stage's extraction read +0.108 ns, and repaired paths that met.
It then stopped in the removal of rebuffer chains:

.. code-block:: text

   [ERROR GRT-0013] Net net2325 is not present in FastRouteCore structures when trying to merge with net net26400

The route stage's report was not an extracted one, although its title said so.
The stage wrote its SPEF without reading it back, and the last routed build before these runs reported -0.043 ns setup and -0.227 ns hold from wires without parasitics.
The stage now reads its SPEF back, and so does the ECO's report.

What changed
------------

The tree stage now estimates each corner as sign-off extracts it, and repairs to a slew target and a setup margin that a level sets.
The generic scripts keep their old behaviour unless a level's settings ask otherwise; the top's own settings are in ``top_route.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - partition
     - default
   * - placement
     - ``macro_output_buffers``
     - ``RM_IHPSG13_1P_*``
     - none
   * - placement, clock tree
     - ``repair_slew_margin`` (%)
     - 25
     - 10
   * - clock tree
     - ``capacitance_scale``
     - slow 1.12, fast 0.88
     - none
   * - clock tree
     - ``repair_max_transition`` (ns)
     - 1.0
     - Liberty's
   * - clock tree
     - ``setup_margin`` (ns)
     - 0.5
     - 0
   * - clock tree
     - ``hold_margin`` (ns)
     - 0.12
     - 0.05
   * - ECO
     - ``eco_repair``
     - 0
     - 1

Repair does not reach the 0.5 ns margin (``RSZ-0062``), but it buffers the weak drivers on long nets, which is what routing and sign-off's scaling punish.
Each loaded SRAM output (144 of them) gets a ``sg13g2_buf_4`` beside its pin, kept from later repair by ``set_dont_touch``, and the outputs now drive 11 fF at most.
``part_cts_6`` (margin alone, without footprint matching, -0.083 ns) and ``part_cts_7`` (with a slew target of 0.75 ns, +0.024 ns) chose the slew target and the margin.
``part_cts_10`` to ``part_cts_12`` tried the scaled estimate with a slew target of 1.0 or 0.8 ns, and with the rebuffer chains kept.
The first was best after legalization and smallest, and ``part_cts_13`` is the same run in the flow.

``part_signoff_4`` still missed by 0.198 ns, since the tree stage estimated at nominal capacitance, and one SRAM input missed its slew limit:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19768 ns (at least 0), u_heap/g_unit[2].g_forward.forward_left$_DFF_PN0_/Q
        to u_heap/level2[76]$_DFFE_PN0P_/D; 47 of 5787 endpoints miss, by 2.97 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_heap/u_bank_c/g_words_512.u_sram/u_low/A_DIN[25] 0.6084 ns (at most 0.5952)

A scratch session that read ``part_route_3``'s SPEF with sign-off's scaling gave the same kind of miss (-0.259 ns), and one that read ``part_final_4``'s gave -0.198 ns, exactly sign-off's figure.
With the scaled estimate in the tree stage, ``part_signoff_5`` met setup by 0.169 ns and every electrical limit, but hold only by 0.029 ns on a scan shift path (``u_heap/level2[62]`` into ``level2[61]/SCD``).
``part_cts_14`` repairs hold to 0.12 ns, and ``part_signoff_6`` met both:

.. code-block:: text

   figures: period_ns=8.474 setup_slack_ns=0.13613 hold_slack_ns=0.10164
   pass setup/func/slow_1p08V_125C 0.13613 ns (at least 0), u_heap/g_unit[2].g_forward.forward_left$_DFF_PN0_/Q to u_heap/level2[76]$_DFFE_PN0P_/D
   pass hold/func/fast_1p32V_m40C 0.10164 ns (at least 0), u_tile_store/gen_column[2].data[129]$_DFFE_PP_/Q to u_judgement/m_suppressed[3]$_DFFE_PN0P_/SCD
   pass slew/func/slow_1p08V_125C 0 pins over; worst u_heap/u_bank_b/g_words_256.u_sram/u_macro/A_DIN[2] 0.536 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_heap/u_bank_a/g_words_64.u_sram/u_macro/A_DOUT[25] 11 fF (at most 64)

Every item of ``slack`` and ``electrical`` passes in both modes and at every corner.
Both checks still report a failure, because their rows in ``signoff/pending`` no longer match anything and must be removed.
The last run, ``part_final_check``, added ``clocks``, ``placement``, ``routing`` and ``antenna`` on ``part_final_6``, and all four passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 29 s
   PASS  clocks       10 of 10 items passed, 92 s
   PASS  routing      6 of 6 items passed, 95 s
   figures: die_area_um2=1.7273e+06 core_area_um2=1.6688e+06 cell_area_um2=5.7844e+05 wire_length_um=2.7693e+06 period_ns=8.474 setup_slack_ns=0.13613 hold_slack_ns=0.10164

The registers' mean clock insertion in the views is 1.711 ns at the slow corner and 0.846 ns at the fast one, as before (1.710 and 0.848 ns), so the top's clock balance still holds.
On the placed database, the floorplan check, the scan shift of all four chains and sign-off's early run (``lock``, ``constrained``, ``exceptions``, ``sdc``) pass.

Results
-------

Figures up to ``part_cts_9`` are estimated at nominal capacitance, and from ``part_cts_10`` on the tree stage scales it as sign-off does.
Route and final figures are the flow's own extraction at nominal capacitance.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - utilization
   * - ``part_signoff_3`` (before)
     - -1.142
     - -195.3
     - +0.036
     - 52%
   * - ``part_cts_6``
     - -0.083
     - -0.145
     - +0.046
     - 53%
   * - ``part_cts_7``
     - +0.024
     - 0
     - +0.047
     - 53%
   * - ``part_cts_8``
     - +0.104
     - 0
     - +0.046
     - 53%
   * - ``part_route_3``
     - +0.108
     - 0
     - +0.031
     - 53%
   * - ``part_eco_3``
     - -0.436 (global route), stopped
     -
     -
     -
   * - ``part_cts_9``
     - +0.104
     - 0
     - +0.078
     - 53%
   * - ``part_final_4``
     - +0.164
     - 0
     - +0.055
     - 53%
   * - ``part_signoff_4``
     - -0.198
     - -2.97
     - +0.049
     - 53%
   * - ``part_cts_10``, ``part_cts_13``
     - +0.081
     - 0
     - +0.077
     - 53% (878,579 um2)
   * - ``part_cts_11``
     - +0.071
     - 0
     - +0.077
     - 53% (888,201 um2)
   * - ``part_cts_12``
     - +0.056
     - 0
     - +0.077
     - 53% (881,968 um2)
   * - ``part_final_5``
     - +0.274
     - 0
     - +0.022
     - 53%
   * - ``part_signoff_5``
     - +0.169
     - 0
     - +0.029
     - 53%
   * - ``part_cts_14``
     - +0.081
     - 0
     - +0.119
     - 53% (881,404 um2)
   * - ``part_final_6``
     - +0.235
     - 0
     - +0.108
     - 53% (881,551 um2)
   * - ``part_signoff_6``
     - +0.136
     - 0
     - +0.102
     - 53%

Sign-off counts 52.8% utilization against 52.5% before, for the buffers that the slew target and the margins add.
The ECO stages ``part_eco_4`` to ``part_eco_6`` copied the routed database.
The picture of ``part_final_6`` is ``part_closure/tkx_part_final.png``.

Open items
----------

- The make rules hash ``flow/tkx_part/clock.tcl``, ``place.tcl`` and ``eco.tcl`` into no stage, unlike the top's, so a change to them alone reruns nothing. These runs forced the tree stage by removing its hash.
- The top was not rebuilt. Its placement, tree and routing stages will rerun for the changed scripts, with their old settings.
- The ECO's read of its own extraction was not exercised, since neither level repairs in the ECO now.
- Sign-off's other checks (``drc``, ``lvs``, ``gatesim``, ``equiv``, ``ir``, ``power`` and the rest) were not run on ``part_final_6``.

Rebuilt from the committed scripts
----------------------------------

``part_final_7`` rebuilt the partition from its floorplan with the scripts as committed, in which the final stage and the views now time each corner with sign-off's capacitance scale, and the LEF view carries the gate and diffusion areas behind each pin.
Its final stage reads +0.136 ns setup and +0.100 ns hold, against +0.136 and +0.102 ns in ``part_signoff_6``, so the flow's last figures now agree with sign-off's.
The views give an insertion of 1.754 ns at slow and 0.802 ns at fast (1.711 and 0.846 ns with nominal capacitance).

The run of record, ``signoff run signoff/tkx_part.toml --record`` with every check but ``drc``, passed all 28 checks that it ran and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PARTIAL tkx_part (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, goals, record; not run: drc

``drc`` ran apart (``part_drc_7``) on a copy of the GDS written before the macro output buffers were joined to the supplies.
That change is logical only, and klayout's ``LayoutDiff`` found the two GDS files' geometry identical; they differ in their time stamps.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7178 s
           note: density was not checked

Its first run of record (``part_signoff_7``, stopped) had found the 144 SRAM output buffers on no supply net (``ERROR ir``), since ``global_connect`` skips a cell marked ``dont_touch`` (ODB-0383); the buffers now join the supplies before they are marked.


The whole run of record
-----------------------

``part_signoff_8`` is ``signoff run signoff/tkx_part.toml -j 4 --record`` with every check, ``drc`` included, on the layout of ``part_final_7`` (the build of commit 392b8f8, whose partition stages equal those of b513002).
It took about two hours, of which ``drc`` took 7,342 s; the longest of its deck runs held the kit's latch-up rules LU.c and LU.c1 (7,007 s, 1.5 GB).

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 561 s
   PASS  ir           2 of 2 items passed, 1957 s
   PASS  gatesim      24 of 24 items passed, 2419 s
   PASS  mutants      2 of 2 items passed, 2883 s
   PASS  drc          3 of 3 items passed, 7342 s
           note: density was not checked
   SIGNOFF PASS tkx_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

The partition is signed off.
The kit's density rules were not run, since the flow inserts no metal fill; ``decks.density`` is left at its default.

``part_signoff_8`` ran with the bench as it stood before commit 54f1b9f, which holds the design's assertions off for the first eight clock edges of the power-up reset (``runs/top_route.rst``).
``part_signoff_9`` repeats the whole run on the same layout with that bench (``-j 4``, without ``--record``), and passes too:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2950 s
   PASS  mutants      2 of 2 items passed, 3396 s
   PASS  drc          3 of 3 items passed, 6912 s
   SIGNOFF PASS tkx_part: 30 passed; not applicable: frozen, rebuilt, levels, goals

Margin, input diodes and the mend (``part_final_8``)
----------------------------------------------------

``part_final_7`` came out at 52.8% utilization against the specification's 52%, and the top's strict antenna deck found two kinds of gate inside the partition that only the top's wires expose (``runs/own_checks.rst``).
Commit 5bb129f changed the floorplan and the routing stage, and ``make signoff`` from a clean checkout of that commit built ``part_final_8``:

- The core's margin to the north and south edges is one row (3.78 um) instead of two, and the growth allowance 1.44 instead of 1.40, since the cells had grown by 44.8% from synthesis to the routed database of ``part_final_7`` (578,442 against 399,567 um2).
  The derived core is 134 rows high, two more than before, in the same die of 3,360.00 x 514.08 um, so the top's outline does not move.
- Before global routing, an ``sg13g2_antennanp`` goes beside each gate that an input port drives (``flow/tkx_part/route.tcl``): 250 diodes.

The new placement left one path that the tree stage's repair could not mend: ``u_tile_store/tile_valid[2]`` missed setup by 0.478 ns at sign-off's scale (0.479 ns already after the tree), through two ``sg13g2_dlygate4sd3_1`` of 0.65 ns each that hold repair had put there, while the endpoint's hold slack at fast was 0.53 ns.
That make run was stopped during the top's routing and the partition's signoff run, since its partition could not pass.

.. code-block:: text

   u_tile_store/hold26671/X (sg13g2_dlygate4sd3_1)   0.667    9.797 v
   u_tile_store/hold26672/X (sg13g2_dlygate4sd3_1)   0.638   10.567 v
                                                              -0.478   slack (VIOLATED)

Commit 2450f6e makes the partition's ECO stage mend its last misses with the top's script, now shared (``flow/scripts/eco_mend.tcl``), whose first step swaps a delay cell on a setup miss for the smallest that keeps hold.
Only the ECO and later stages ran again, on the stages of ``part_final_8`` up to routing, whose inputs are unchanged.
The signoff run on that layout (``part_signoff_10``, stopped once it had failed) then failed ``clocks`` on one register:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 889 s
           fail slew/func/typ_1p20V_25C: 175.43 ps (at most 150), u_judgement/n_suppressed[2]$_DFFE_PN0P_/CLK; 1 of 2798 pins over

The tree had hung that register on the net of the repair buffer ``wire25069``, among six leaf buffers up to 1,080 um away (225 ps of slew at slow; no other register's clock pin was over 120 ps).
Commit 387fab9 lets the partition's ECO add the top's clock buffer beside such a register, and the ECO stage ran once more:

.. code-block:: text

   eco: before, setup -0.478 ns, hold 0.101 ns
   eco: clock buffer for 1 registers on net25069, fed from clknet_5_0_0_clk_regs, arrival 1.801 ns, was 1.964 ns
   eco: u_tile_store/hold26672 sg13g2_dlygate4sd3_1 to sg13g2_buf_1, u_tile_store/tile_valid[2]$_DFFE_PN0P_/D at 0.049 ns
   eco: u_tile_store/hold26671 sg13g2_dlygate4sd3_1 to sg13g2_buf_1, u_tile_store/tile_valid[2]$_DFFE_PN0P_/D at 0.582 ns
   eco: u_tile_store/hold26664 sg13g2_dlygate4sd3_1 to sg13g2_buf_1, u_tile_store/tile_valid[1]$_DFFE_PN0P_/D at 0.111 ns
   eco: 1 clock buffers, 3 delay cells made smaller, 0 gates sized up, 0 drive buffers, 0 delay cells, setup 0.078 ns, hold 0.101 ns
   eco: 16 nets to route again

The final stage then read +0.072 ns setup at slow and +0.105 ns hold at fast, both at sign-off's scale, with no overflow, no routing violation and no antenna violation in the router's check; no register's clock pin is over 120 ps at slow.
Utilization is 52.4% (887,348 um2 with the macros over a core of 1,694,126 um2), inside the check's 51.5 to 52.5%.
The picture is ``part_closure/tkx_part_final_8.png``.

Sign-off's port reference and the locked legalization (``part_final_9``)
------------------------------------------------------------------------

``part_signoff_11`` read +0.028 ns of setup on ``part_final_8`` where the final stage had read +0.072 ns at the same capacitance scale.
Both worst paths end at ``north_row_out[41]``, and only their capture clock differs: the port's output budget counts from the register whose clock arrival is nearest the mean (``at_mean_arrival``), which the flow picked as ``u_heap/held_index[34]`` (2.051 ns) and sign-off as ``u_heap/level2[187]`` (2.007 ns).
The flow read the SDC before the extraction, so it picked the register on unannotated wires.
A session on ``part_final_8``'s database that reads the SDC once more after the SPEF reads sign-off's figure:

.. code-block:: text

   SDC before SPEF: setup 0.0717 hold 0.1054
   SDC after SPEF: setup 0.0277 hold 0.1054

Commit ddb6c7d reads the SDC again after the extraction in the route, ECO, final and abstract stages.
Commit a14cdb1 before it moved the capacitance scale into ``flow/scripts/load.tcl``, moved the clock-net split into the shared mend, and fixed the mend's legalization, which was meant to lock the unchanged cells but locked none (it read the record's pair of dictionaries as one).

``make signoff`` from a clean checkout of ddb6c7d (``make_signoff_4``, ``runs/make_signoff.rst``) built the partition again.
Its routed database is the same to the byte as ``part_final_8``'s (SHA-256 ``ee315e21...``): the capacitance scale moved without changing a stage's output.
The ECO made the same edits as before and routed 9 nets again in place of 16, with the cells around the edits locked:

.. code-block:: text

   eco: before, setup -0.478 ns, hold 0.101 ns
   eco: clock buffer for 1 loads of net25069, fed from clknet_5_0_0_clk_regs, arrival 1.801 ns, was 1.964 ns
   eco: setup round 1, 2 misses, 3 edits, setup 0.064 ns
   eco: 1 clock buffers, 3 delay cells made smaller, 0 gates sized up, 0 drive buffers, 0 delay cells, setup 0.064 ns, hold 0.101 ns
   eco: 9 nets to route again

(The ``setup round`` line comes from commit 84326e5, which gave the same ``eco.odb``, SHA-256 ``1c4a4826...``; the run on ddb6c7d printed the same lines without it.)
The final stage, now on sign-off's port reference, read +0.035 ns setup at slow and +0.105 ns hold at fast, 52.4% utilization, with no routing violation.
Stage times at eight threads, in seconds: synthesis 39, placement 213, tree 522, route 881, ECO 282, final 86, GDS 9, each view about 26.
The picture is ``part_closure/tkx_part_final_9.png``.

Why the tree stage put hold cells on ``tile_valid``: the tree stage times its wires from placement, and it read the leaf buffers below the repair buffer ``wire25069`` (the long tree wire of ``part_signoff_10``) as 0.89 ns late (``clkbuf_leaf_3_clk_regs``, 2.886 ns at the registers) where the routed extraction reads 0.42 ns (2.338 ns).
Hold repair therefore saw the registers on those leaves captured about 0.5 ns late, and padded the paths into them, ``tile_valid[1]`` and ``[2]`` among them; once routed, those cells cost setup instead.
The cause was traced in the tree stage's report and ``part_signoff_11``'s paths; the tree stage was not changed, and the ECO mends the result.

Its whole run ``part_signoff_12`` (``signoff run signoff/tkx_part.toml -j 4``, started by ``make signoff`` in ``make_signoff_4``) is the partition's run of record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 413 s
   PASS  slack        42 of 42 items passed, 414 s
   PASS  clocks       10 of 10 items passed, 797 s
   PASS  drc          3 of 3 items passed, 8475 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tkx_part: 30 passed; not applicable: frozen, rebuilt, levels, goals

Setup +0.0347 ns at slow, as the final stage read (+0.035 ns), hold +0.1033 ns, static drop 0.095%, 52.4% utilization.
``signoff run signoff/tkx_part.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` on the same layout wrote its figures to ``runs/signoff.csv`` while the whole run was in ``drc``.

``make_signoff_5`` (``make_signoff.rst``) rebuilt ``part_final_9`` bit for bit from a clean checkout of 6e2446d in one unbroken run, and its whole run ``part_signoff_13`` is now the partition's run of record: ``SIGNOFF PASS tkx_part: 30 passed``, the same setup and hold figures, ``drc`` in 5,839 s.

Where the row outputs lose their time (``part_final_9``)
--------------------------------------------------------

``part_signoff_13`` reads its worst setup slack, +0.0347 ns at slow, on ``north_row_out[41]``.
The trace script ``part_closure/trace_row_out.tcl`` reads the routed database of ``part_final_9`` with the final stage's slow and fast SPEF and the SDC read again after them, and gives the same figure.
The port has no output register of its own.
Each row output is a bit of the tile store's column view (``m_tiles`` and ``n_tiles`` of the top or bottom tile row), muxed straight to the pin, and the worst path of every one of the 188 row outputs starts at a column select: ``u_tile_store/m_column[0]``, ``m_column[1]`` or ``n_column[0]``.

.. list-table:: ``north_row_out[41]`` at slow
   :header-rows: 1

   * - step
     - delay (ns)
     - arrival (ns)
     - at (um)
   * - clock at the reference register ``u_heap/level2[139]``
     -
     - 2.007
     -
   * - clock at ``u_tile_store/m_column[0]`` (``sg13g2_sdfrbpq_2``)
     - +0.325
     - 2.333
     - 142.1, 232.5
   * - clock to Q
     - 0.435
     - 2.768
     -
   * - select decode: ``sg13g2_buf_8``, ``nand2_2``, two ``o21ai_1``
     - 0.686
     - 3.454
     - 117.4 to 144.7, 217.3 to 240.0
   * - select buffers: ``buf_8``, 153 um north, two ``buf_16``
     - 0.536
     - 3.990
     - 125.0, 398.8
   * - mux gate ``u_tile_store/_6275_`` (``a21oi_2``, 66.7 fF, fanout 2)
     - 0.396
     - 4.386
     - 176.6, 417.7
   * - 128 um to the output buffer ``output2201`` (``buf_2``)
     - 0.290
     - 4.676
     - 217.7, 504.6
   * - pin, required 2.007 + 8.474 - 0.250 - 5.520 = 4.711
     -
     - 4.676
     - 218.4, 513.7

Wires take 0.053 ns of the path and cells the rest.
The select register is 357.6 um from the pin (Manhattan), and the path runs 445.4 um through its cells.
Its clock is 0.325 ns after the reference register's, 0.326 ns after the registers' late mean (2.007 ns) and 0.421 ns after sign-off's mean (1.912 ns, midway between early and late), so the late clock takes 12% of the sender's 2.704 ns.
The selects hang on the leaf buffers ``clkbuf_leaf_2`` and ``clkbuf_leaf_3`` below ``wire25069``, the tree's long repair wire (6 loads up to 1,284 um), and all four arrive within 2 ps of each other:

.. code-block:: text

   clkbuf_leaf_3_clk_regs/X   sg13g2_buf_16  2.331 ns  at  108.2  236.2  net clknet_leaf_3_clk_regs  8 sinks up to   90.2 um
   wire25069/X                sg13g2_buf_16  1.915 ns  at 1111.9  466.8  net net25069               6 sinks up to 1283.5 um
   clkbuf_5_0_0_clk_regs/X    sg13g2_buf_16  1.694 ns  at 1514.2  508.4  net clknet_5_0_0_clk_regs  3 sinks up to  837.0 um

The row outputs are alike: they share the late clock, and their slack spreads over 0.46 ns.

.. list-table:: Row outputs at slow
   :header-rows: 1

   * - ports
     - count
     - worst
     - second
     - median
     - best
   * - ``north_row_out``
     - 94
     - 0.035
     - 0.143
     - 0.332
     - 0.499
   * - ``south_row_out``
     - 94
     - 0.189
     - 0.193
     - 0.335
     - 0.564

Bit 41 lies 0.108 ns below the next port and about 0.28 ns below its neighbours (bit 40 +0.316, bit 42 +0.314 ns).
Its pin is 42 um east of its mux gate, which sits 96 um south of the edge among the other top-row gates, so the pin is not the cause.
Its own part is the last stage: the ``a21oi_2`` drives a second load and 128 um of wire with no repeater (0.45 ns slew) into an ``sg13g2_buf_2`` output buffer, where bits 11 and 53 got an ``sg13g2_buf_8``.
Sizing that buffer up made the port 0.014 ns worse in the trial below (with the selects clocked at the reference), since the gate then drives more.
The column selects stand at mid-height (y 221 to 233 um of 514 um) because they serve the bottom tile row's south pins as well, and both edges' medians agree within 3 ps, so moving them would trade one edge for the other.
The next startpoints of bit 41 are ``tile_valid[11]`` (+0.218 ns), ``tile_valid[3]``, ``tile_valid[7]`` and ``m_present`` (+0.535 ns), on the same leaves; the tile data registers are 166 to 172 um from the pin, with +1.375 ns.

The budget does leave margin.
A flat session of ``scripts/flat_timing.tcl`` at slow, started with the environment that ``scripts/flat_timing.sh`` gives it, on ``make_signoff_5``'s sign-off netlists and SPEF and with ``part_closure/flat_rows_hook.tcl`` as its hook, meets every path through a row output by at least +1.122 ns (``u_part3/u_tile_store/n_column[0]`` to ``u_part2/u_judgement/n_suppressed[3]``), and those through ``north_row_out[41]`` of ``u_part0`` to ``u_part2`` by +2.212 to +2.597 ns.
From ``u_part0``'s output buffer to the output of ``u_part1``'s input buffer takes 0.192 ns against the channel's 0.5 ns, and inside the partition the row inputs meet their 3.2 ns budget by +0.508 ns (``north_row_in``) and +0.641 ns (``south_row_in``).
The +0.770 ns across partition edges in ``make_signoff_5`` is a drain path into the top's merge, not a row path.
Moving 0.3 ns of the receiver's share to the sender would lift every row output by 0.3 ns, but that changes the specification's budgets to cover the tree's lateness, so it is not proposed.

Proposed fix
~~~~~~~~~~~~

Clock the column selects at the registers' mean, by the tree stage's instance advance in ``flow/tkx_part/clock.tcl``:

.. code-block:: tcl

   # Clock the column selects at the registers' mean. They launch every row output, and the tree hung them
   # below the long wire wire25069 at 2.333 ns, 0.33 ns after the port reference (run part_signoff_13).
   dict set advance_by_instance {u_tile_store/m_column*} 0.0
   dict set advance_by_instance {u_tile_store/n_column*} 0.0

The trial script ``part_closure/trial_row_out.tcl`` times the routed database with the four selects' clock pins moved by an assigned wire delay, at both corners:

.. list-table:: Trial on ``part_final_9``
   :header-rows: 1

   * - case
     - setup, slow (ns)
     - hold, fast (ns)
     - ``north_row_out[41]`` (ns)
     - ``south_row_out`` (ns)
   * - as routed
     - +0.035
     - +0.105
     - +0.035
     - +0.189
   * - selects at the reference (1.991 ns at slow)
     - +0.077
     - +0.085
     - +0.218
     - +0.309
   * - selects at 1.775 ns
     - +0.077
     - +0.009
     - +0.218
     - +0.309
   * - at the reference, ``output2201`` as ``sg13g2_buf_8``
     - +0.077
     - +0.085
     - +0.204
     - +0.309

Setup then ends on the clock gate path ``u_ingress/beat_crossing[8]`` to ``u_tile_store/gen_column[0].u_clock_gate``, and bit 41 on ``tile_valid[11]``; hold ends on ``m_column[1]`` to ``open_column[1]``.
The expected gain is +0.04 ns on the partition's setup and +0.18 ns on bit 41.
The tree stage itself ran once with the two lines (``part_closure/trial_select_advance.tcl``, which adds them after the level's clock settings and then runs ``flow/scripts/cts.tcl`` on the placement of ``part_final_9``).
Its walk moved the four selects onto ``net25069`` at once, beside the leaf buffers, and its estimate then clocks them at 2.55 ns against a mean of 2.084 ns.
The stage's setup at slow ends at -0.403 ns (tns -18.441 ns), where ``make_signoff_5``'s tree stage ended at -0.479 ns (tns -30.895 ns), both on ``north_row_out[41]``:

.. code-block:: text

   cts: 4 registers clocked apart by the level's choice
   u_tile_store/m_column\[0\]$_DFFE_PN0P_/CLK: 2.561 ns, -0.477 ns ahead
   wns -0.403 ns, tns -18.441 ns
   u_tile_store/m_column[0]$_DFFE_PN0P_/CLK    1.00    1.05   -0.05 (VIOLATED)
   wire25069/X                               8     11     -3 (VIOLATED)

The selects' clock pins now share the long net's slew, and ``wire25069`` drives 11 loads against Liberty's 8.
The ECO's clock mend splits such a net (``eco_clock_fanout_limit``) and gives registers over 0.15 ns of slew a buffer fed from the net above, which brought ``u_judgement/n_suppressed[2]`` from 1.964 to 1.801 ns on the same net in ``part_final_8``.
The selects are therefore expected between the two clocked trial cases above, but only once the ECO has mended the net.

Not checked: only the tree stage ran with the change, and it stopped after its reports, in ``save_image`` with no display (the flow sets ``QT_QPA_PLATFORM=offscreen``, which the trial session lacked), so it wrote no database.
Routing, the ECO's response to the fanout and slew of ``net25069`` and the final figures are predictions from the routed trial and from ``part_final_8``.
The trial moves the clock by an assigned delay, which the net derate scales (1.991 ns in place of 2.007 ns), and its hold figures come before any hold repair.
A repeater on bit 41's last stage was not tried, and ``tile_valid`` was left out of the advance, since ``tile_valid[1]`` meets setup by only 0.13 ns at its own input.

Hold repair on the global route (``estimates_1``, ``part_hold_trial_2``)
-------------------------------------------------------------------------

The tree stage repairs hold on an estimate of the wires, and the estimate decides where delay cells go.
``estimates_1`` compares the two estimates that the stage can use with the routed extraction, on ``make_signoff_5``'s own databases: ``part_closure/compare_estimates.tcl`` times the tree database ``cts.odb`` with the placement estimate and with a global route, both at sign-off's capacitance scale as the stage times them, and the routed database ``route.odb`` with its extraction at sign-off's scale (for the top, extracted again from ``route.odb``, since the top's ``eco_before`` files come from the ECO's second pass).
``part_closure/compare_estimates.py`` then takes each pin's estimate less its routed figure, for every register clock pin and for the register data pins and clock gate enables within 1 ns of failing once routed:

.. code-block:: text

   estimate minus routed, ns            pins    mean     sd     min     max  furthest from the mean
   tkx_part placement, clock arrival    2802  +0.117  0.065  +0.039  +0.606  u_ingress/beat_crossing[20]$_DFF_P_/CLK
   tkx_part placement, setup slack       875  -0.000  0.146  -0.481  +0.357  u_heap/held_value[219]$_DFFE_PN0P_/D
   tkx_part placement, hold slack       5846  +0.009  0.051  -0.422  +0.393  u_ingress/beat_crossing[21]$_DFF_P_/D
   tkx_part global_route, clock arrival 2802  +0.374  0.040  +0.282  +0.472  u_survivor_slots/east_done[2]$_DFF_PN0_/CLK
   tkx_part global_route, setup slack    875  -0.320  0.259  -1.078  +0.332  u_heap/held_value[219]$_DFFE_PN0P_/D
   tkx_part global_route, hold slack    5846  +0.012  0.025  -0.175  +0.155  u_heap/u_bank_b/g_words_256.u_sram/u_macro/A_DIN[2]
   tkx_top placement, clock arrival     2205  +0.101  0.103  -0.036  +0.410  u_part2/clk
   tkx_top placement, setup slack        332  +0.054  0.289  -0.345  +1.065  u_registers/read_data[30]$_DFFE_PN0P_/D
   tkx_top placement, hold slack        5045  +0.006  0.042  -0.239  +0.741  east_ready_q$_DFF_PN0_/D
   tkx_top global_route, clock arrival  2205  +0.490  0.179  +0.158  +0.896  u_east/spare_q[5]$_DFFE_PN0P_/CLK
   tkx_top global_route, setup slack     332  -0.284  0.410  -0.870  +1.558  u_registers/read_data[26]$_DFFE_PN0P_/D
   tkx_top global_route, hold slack     5045  -0.012  0.075  -0.388  +1.036  east_ready_q$_DFF_PN0_/D

In the partition the global route puts every register clock pin within 0.19 ns of one offset from the routed arrival, where the placement estimate spreads them over 0.57 ns, most of it on the leaves below the long tree wire ``wire25069``: ``tile_valid[1]`` and ``[2]`` read 0.59 ns late by placement and 0.37 ns late by the global route, against offsets of 0.12 and 0.37 ns.
Its hold slacks follow the routed ones twice as closely (standard deviation 0.025 against 0.051 ns).
In the top it is the other way round: the global route spreads the clock arrivals over 0.74 ns, most of it on the trunk to ``u_east``, and its hold slacks are further off than placement's.
The global route reads setup about 0.3 ns worse than routing at both levels, so setup repair stays on the placement estimate.

The tree stage (``flow/scripts/cts.tcl``) therefore times hold repair on the wires that the level names in ``hold_estimate``: the partition takes the global route and the top keeps the placement estimate.
After the repair the stage moves loads off the delay cells that they can do without, as the top needed (``top_route.rst``); in the partition it found none to move.
``part_hold_trial_2`` ran the partition's tree, route, ECO and final stages by hand on ``make_signoff_5``'s placement with this flow, at eight threads:

.. code-block:: text

   [INFO RSZ-0046] Found 246 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: before, setup 0.086 ns, hold 0.055 ns
   eco: clock buffer for 1 loads of net25069, fed from clknet_5_0_0_clk_regs, arrival 1.793 ns, was 1.953 ns
   eco: 1 clock buffers, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 0 delay cells, setup 0.088 ns, hold 0.055 ns

.. list-table:: The partition before and after
   :header-rows: 1

   * - figure
     - ``make_signoff_5``
     - ``part_hold_trial_2``
   * - hold delay cells from the tree stage
     - 262
     - 6
   * - route stage, setup and hold at nominal extraction
     - -0.207 ns, +0.099 ns
     - +0.158 ns, +0.041 ns
   * - before the ECO, setup at sign-off's scale
     - -0.478 ns (tns -0.860 ns, 2 endpoints failing)
     - +0.086 ns (none failing)
   * - before the ECO, hold at sign-off's scale
     - +0.101 ns (none failing)
     - +0.055 ns (none failing)
   * - ECO edits
     - 1 clock buffer, 3 delay cells made smaller
     - 1 clock buffer
   * - final stage, setup and hold
     - +0.035 ns, +0.105 ns
     - +0.027 ns, +0.056 ns
   * - design area
     - 887,348 um2
     - 885,046 um2

The routed partition now meets setup and hold before its ECO, and the ECO's only edit is the clock buffer for the register that the long tree wire reaches slowly.
The final figure is set by ``north_row_out[41]`` as before (next section).
The trial's make_signoff_5 figures before the ECO with tns and failing endpoints come from ``compare_estimates.tcl`` on its routed database; the trial's come from the ECO's own line, which now gives them.

The column selects at the mean (``part_hold_trial_3``)
-------------------------------------------------------

The trace above puts the row outputs' thin margin in the tree: the column selects that launch every row output hang on leaves below ``wire25069``, 0.33 ns after the port reference, and bit 41 adds a weak last stage.
The budget is not the cause, since the flat paths through the row outputs keep at least +1.122 ns, so the budget stays as specified and the selects are clocked at the registers' mean (``flow/tkx_part/clock.tcl``).
``part_hold_trial_3`` ran the partition's tree, route, ECO and final stages by hand with ``part_hold_trial_2``'s flow and these two lines, at eight threads.
The tree stage moved the four selects onto ``net25069``, which then had 11 loads, and the ECO's clock mend split it as it is meant to:

.. code-block:: text

   eco: before, setup 0.132 ns, hold 0.087 ns
   eco: clock net net25069 drives 11 loads, 5 of them move to a new buffer
   eco: clock buffer for 10 loads of net25069, fed from clknet_5_0_0_clk_regs, arrival 1.821 ns, was 2.045 ns
   eco: sg13g2_dlygate4sd1_1 ahead of u_ingress/beat_crossing[6]$_DFF_P_/SCD, hold 0.037 ns, setup 7.475 ns
   eco: sg13g2_dlygate4sd1_1 ahead of u_tile_store/tile_valid[3]$_DFFE_PN0P_/SCD, hold 0.039 ns, setup 7.470 ns
   eco: 1 clock buffers, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 2 delay cells, setup 0.225 ns, hold 0.037 ns

.. list-table:: The partition's final stage
   :header-rows: 1

   * - run
     - setup, slow
     - ``north_row_out[41]``
     - next port
     - hold, fast
   * - ``part_final_9`` (``make_signoff_5``)
     - +0.035 ns
     - +0.035 ns
     - +0.143 ns
     - +0.105 ns
   * - ``part_hold_trial_2``
     - +0.027 ns
     - +0.027 ns
     - +0.14 ns
     - +0.056 ns
   * - ``part_hold_trial_3``
     - +0.095 ns
     - +0.10 ns
     - +0.19 ns
     - +0.039 ns

Bit 41 is still the worst port, since its last stage is unchanged, but the partition's margin is about three times what it was, and the final stage's electrical and antenna checks are clean.
``signoff run signoff/tkx_part.toml --only clocks,electrical,slack -j 4`` on the trial's final layout passed all three, with setup +0.0874 ns and hold +0.0378 ns, so the selects' new place on the tree leaves no clock pin over the slew limit; the trial was not given the rest of ``signoff``.
The picture is ``part_closure/tkx_part_hold_trial_3.png``.

``make_signoff_6`` (``make_signoff.rst``) built the partition from a clean checkout of 3b33f95, whose flow is ``part_hold_trial_3``'s, and its ``6_final.odb`` is the same to the byte as the trial's (SHA-256 ``4d6d8266...``): this is ``part_final_10``, the partition's layout of record.
Its whole run ``part_signoff_14`` (``signoff run signoff/tkx_part.toml -j 4``, started by ``make signoff``) ends in ``SIGNOFF PASS tkx_part: 31 passed``, with setup +0.0874 ns at slow on ``north_row_out[41]``, hold +0.0378 ns, the locked outline goal met and ``drc`` in 6,147 s.
The picture is ``part_closure/tkx_part_final_10.png``.

Fill and the weak last stage (``part_final_11``)
------------------------------------------------

Release 1.3 fills the block, and the fill's extraction, with the fill held at ground, took 0.121 ns from ``north_row_out[41]`` and left it at -0.034 ns at slow (``fill_timing_1``, ``fill_timing.rst``).
The loss sits in the last stage traced above: the ``sg13g2_a21oi_2`` that drives about 130 um of wire into the port's buffer with 0.46 ns of slew, whose wire gained 6.8 fF of the fill.
The ECO now puts an ``sg13g2_buf_4`` beside each gate that drives an output port's buffer with more than 0.3 ns of slew at slow (``eco_port_drive_slew``), and found the gates of bits 41 and 11.
The budget is unchanged.

``part_final_11`` is the partition built with that ECO and with decap cells in its rows, from release 1.2's placement and tree (``density.rst``):

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)
   eco: buffer beside u_tile_store/_6275_/Y toward north_row_out[41], slew 0.464 ns, now 0.464 ns, setup at the port 0.122 ns
   eco: buffer beside u_tile_store/_6376_/Y toward north_row_out[11], slew 0.442 ns, now 0.442 ns, setup at the port 0.240 ns
   eco: 1 clock buffers, 0 slew mends, 2 port buffers, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 2 delay cells, setup 0.122 ns, hold 0.037 ns

.. list-table::
   :header-rows: 1

   * - run
     - setup, slow
     - ``north_row_out[41]``
     - with fill
     - hold, fast
     - with fill
   * - release 1.2 (``part_hold_trial_3``'s flow)
     - +0.087 ns
     - +0.087 ns
     - -0.034 ns
     - +0.039 ns
     - +0.031 ns
   * - ``part_final_11``
     - +0.186 ns
     - +0.258 ns
     - +0.174 ns
     - +0.020 ns
     - +0.011 ns

The figures are ``scripts/fill_timing.sh``'s (``fill_timing_1`` and ``fill_timing_2``), whose figures without fill read release 1.2's sign-off within 3 ps.
Bit 41 is no longer the worst port.
The hold margin fell from +0.039 to +0.020 ns on the rerouted layout, which the ECO accepts at its 0.02 ns target.
The picture is ``part_closure/tkx_part_final_11.png``.

Release 1.4: the partition rebuilt unchanged (``part_signoff_22``)
------------------------------------------------------------------

Release 1.4 changes no partition source, but the comment above ``ABC_AREA`` in ``flow/tkx_part/config.mk``, which the partition's synthesis hashes, so the partition was built again from synthesis in an empty build folder at eight threads.
Its database, DEF, netlists, GDS and extraction have the SHA-256 of release 1.3's (``release_1.3.rst``, Checksums), and its views equal the committed ones.
The ECO made the same edits as in ``part_final_11``:

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)
   eco: 1 clock buffers, 0 slew mends, 2 port buffers, 0 delay cells made smaller, 0 gates sized up, 0 drive buffers, 2 delay cells, setup 0.122 ns, hold 0.037 ns

The new switch of ``flow/scripts/place.tcl`` (``ties_beside_loads``, ``top_route.rst``) is off at the partition, and the partition's placement database from the changed script is byte-equal to the one before it.
``part_signoff_22`` is ``signoff run signoff/tkx_part.toml --release -j 4`` on that build, with the same command line as ``scripts/signoff_checks.sh``, from 12:06 to 12:41 UTC:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 286 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1727 s
   PASS  mutants      2 of 2 items passed, 2095 s
   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels

Setup is +0.187 ns at slow, hold +0.018 ns at fast, power 20.04 mW, static drop 0.141% on VDD and 0.071% on VSS, and the mutant scores 28 of 30 and 15 of 20, as in ``part_signoff_21``.
