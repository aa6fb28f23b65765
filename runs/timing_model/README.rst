Timing models
=============

Runs ``timing_model_1`` to ``timing_model_4`` are of the top's models, ``timing_model_5`` and ``timing_model_6`` of the partition's, and ``timing_model_7`` to ``timing_model_9`` of release 1.2's views of both levels.

Run ``timing_model_1``: ``scripts/check_timing_model.sh`` on the build of commit 2e55abc, layout ``top_final_14``, with the models ``build/tkx_top/abstract/tkx_top_{slow,fast}.lib`` that ``flow/scripts/abstract.tcl`` then wrote from it.
The fixes that it led to, and the runs that pass, are at the end.
The check times the routed netlist with its extraction at each corner, and a wrapper around the model cell, with one and the same small SDC: clk (8.474 ns) and hclk (12.5 ns) on their ports and propagated, test_mode and scan_en at 0, every port delay 0 against the port's own clock, and the output loads of the top's constraints.
Neither side has a driving cell, clock uncertainty or derate.
One run takes about 5 s (six sta sessions side by side, two threads each), and the fault run about as long.
The lines in ``report_excerpt.txt`` are taken from ``build/timing_model/report.txt`` of this run.

Result
------

The check fails, with 932 of 1,796 figures outside its 2 ps tolerance.
Every setup and hold figure agrees to 0.01 ps, and every figure of an output is too large by about the delay of its own output load.

.. list-table::
   :header-rows: 1

   * - corner
     - quantity
     - figures
     - outside 2 ps
     - worst difference, model less netlist (ps)
   * - slow
     - setup
     - 432
     - 0
     - 0.01 (west_valid)
   * - fast
     - hold
     - 432
     - 0
     - 0.01 (west_data[187])
   * - slow
     - clock-to-output, max
     - 460
     - 460
     - 96.12 (ahb_hrdata[28]), and no arc for west_ready
   * - fast
     - clock-to-output, min
     - 460
     - 460
     - 39.19 (ahb_hrdata[28]), and no arc for west_ready
   * - slow
     - west_data[0], west_last to west_ready, max
     - 6
     - 6
     - 45.57
   * - fast
     - west_data[0], west_last to west_ready, min
     - 6
     - 6
     - 38.03

The output load is counted twice
--------------------------------

The flow SDC puts 0.010 pF on the west and east outputs and 0.020 pF on the AHB outputs.
``write_timing_model`` writes each output's own wire and pin load as the pin's capacitance, and the base of its delay table should be the arrival without the SDC's load.
In these models the base already holds that load, so when the top places its load on the model's pin, the table adds the delay of the load once more.
With the wrapper's outputs left unloaded, every clock-to-output figure came within 0.23 ps of the netlist with the loads at the slow corner and 0.10 ps at the fast one.

At the slow corner the error is pessimistic, by 37 to 49 ps on the west and east links and 78 to 96 ps on the AHB outputs.
At the fast corner it makes hold at the receiving inputs optimistic by 15 to 39 ps.

Two trial models were written from the same database with a copy of the steps of ``abstract.tcl`` into ``build/timing_model/trial``.

* With ``set_load 0 [all_outputs]`` just before ``write_timing_model``, the models came out identical to the flow's.
* With ``set_load`` made a no-op while the flow SDC is read, as ``abstract.tcl`` does for ``set_driving_cell``, every output figure came within 1.08 ps of the netlist, and the check failed on 10 figures only (the west_ready ones below).

The likely cause is that the extracted output nets are reduced with the SDC's load on them when the SDC's budget procedure first times the design, and the delays that ``write_timing_model`` reads keep it although the command sets the port loads aside.
Disabling ``set_load`` in ``abstract.tcl`` as in the second trial is the fix, and this check can confirm it on the next models.
The 1.08 ps of that trial is the error of the table's interpolation and of its lumped load against the extracted wire, and the check's 2 ps tolerance leaves about twice that.

Missing and max-only arcs
-------------------------

The netlist has a register path to west_ready (``u_west/last_ok_q`` through ``west_ready_copy_0``, 4.65 ns at slow and 1.88 ns at fast), but the model has no clock-to-output arc on that pin, only its two combinational arcs.
``write_timing_model`` left that arc out also when run in sta on the netlist with only the two clocks, so the flow SDC is not the cause.
A top that uses the model leaves that path untimed.

The model's combinational arcs hold the longest path of each edge, also in the fast model.
west_last reaches west_ready by two paths, and the shorter one is 50 ps shorter at the slow corner and 19 ps at the fast one, so hold through west_ready is optimistic by up to that.
Every other output has a single register behind it, so there the fast model's clock-to-output equals the netlist's minimum.

What the model holds
--------------------

These were found by running the same script with extra SDC lines through ``TIMING_MODEL_EXTRA_SDC`` on one side.

* Clock latency through the propagated tree is in the setup and hold arcs once.
  The model's clock pin has its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, but OpenSTA adds no latency at that pin (0.00 ns network delay at ``u_model/clk``), and the figures agree to 0.01 ps with latencies of 2 to 4 ns.
* Derates and clock uncertainty are not in the arcs.
  With the margins and derates of the top's constraints on the netlist only, setup moved by up to 595 ps and hold by up to 276 ps against the model at the slow corner.
  Note that the top's derates, put on the model side alone, scaled its clock-to-output and combinational arcs by exactly 1.05 and 0.95 but left every setup and hold figure unchanged, so a top that uses the model loses the derate on the checks at its ports.
* The case analysis of scan_en and test_mode changes no figure at these ports.
  The netlist at the slow corner with both left free agreed with the model as closely as with both at 0.
* The output load of the flow SDC is in the output arcs, as described above, although setting it to zero ahead of ``write_timing_model`` changes nothing.

Notes
-----

39 AHB inputs (ahb_haddr[1:0], ahb_hburst, ahb_hprot, ahb_htrans[0] and ahb_hwdata[31:3]) drive nothing in the netlist and have no arc in the model, so they are left out of the count.
OpenSTA gives such a port a slack of 0, not infinity, and the script tests each port for a timing edge first.

The fault run copies the slow model, raises the setup rise constraint of west_data[7] by 0.2 ns, and passes because the check then lists ``west_data[7] slow setup rise`` at 200.00 ps as a failure (933 of 1,796).
Since the clean model already fails, the fault run looks for that port's line, not for the verdict alone.
A missing model and a model that does not parse both stop the check with exit 2.

The typical model is not checked.

After the fixes
---------------

``abstract.tcl`` now disables ``set_load`` while it reads the SDC, and ``flow/scripts/model_arcs.tcl`` adds the clock arc of ``west_ready`` and puts the shortest path into the fast model's combinational arcs (``runs/views.rst``).
On the models that these write from ``top_final_14`` the check passed 1,796 comparisons, with ``west_ready`` within 0.44 ps (``timing_model_2``).
On ``top_final_15``, the top rebuilt on the partition's corrected models, whose views are the committed ones, it passed again (``timing_model_3``):

.. code-block:: text

   check_timing_model: fast clock_to_output_min    460 figures    0 outside   0 without arc or path   worst ahb_hrdata[21] rise (-1.18 ps)
   check_timing_model: fast hold                   432 figures    0 outside   0 without arc or path   worst west_data[188] rise (-0.01 ps)
   check_timing_model: fast through_min_from         4 figures    0 outside   0 without arc or path   worst west_data[0] fall (-0.19 ps)
   check_timing_model: slow clock_to_output_max    460 figures    0 outside   0 without arc or path   worst east_data[96] rise (-1.16 ps)
   check_timing_model: slow setup                  432 figures    0 outside   0 without arc or path   worst west_data[167] fall (0.01 ps)
   check_timing_model: slow through_max_from         4 figures    0 outside   0 without arc or path   worst west_last rise (0.06 ps)
   check_timing_model: PASS 1796 comparisons
   check_timing_model: fault caught: the check fails and names west_data[7] slow setup rise

The block in the report headed "Not in the verdict" now shows every output arc short by its load, as it should once the load is out of the table's base.
Derates and clock uncertainty are still left out of the models, as above, and the integration notes say so.

timing_model_4: clock arcs timed on the extracted layout
--------------------------------------------------------

In ``make_signoff_9`` the check failed on one figure of 1,796: the slow clock-to-output of ``ahb_hrdata[3]`` rising, 1.40431 ns in the model against 1.40631 ns in the netlist, 2.00 ps early.
The model reads that arc at 76.9 fF, the pin's capacitance of 56.9 fF (the output net's, which ``write_timing_model`` writes on the pin) plus the constraints' 20 fF, between the table's points at 64.8 and 108 fF.
The table is nearly straight there (4.35 ps/fF on both sides), so interpolation is not the cause.
``write_timing_model`` builds each clock arc from the driver cell's own table with the whole net as a lumped load at the driver, and so leaves out the output wire's resistance times the port's load.
The AHB outputs have the longest output wires, so they came closest to the tolerance (2.04 ps on ``top_final_19``).

``flow/scripts/model_arcs.tcl`` now times every clock arc of the top again on the extracted layout, in each corner's session, at nine port loads from 0 to 300 fF.
Each table point is the pin's capacitance plus the port load, since a reader adds the one to the other.
A first version gave tables that were flat up to 40 fF on ``east_last`` and failed 916 figures.
An OpenROAD session that had read the extraction once kept the port load out of a net's reduced model up to the net's own capacitance, so ``set_load`` changed nothing there (0, 10, 20 and 40 fF all gave 3.97853 ns on ``east_last``).
Reading the extraction again after each change of the port loads gave 3.97853, 4.02277 and 4.06684 ns at 0, 10 and 20 fF, and plain sta on the netlist gives 4.02277 ns at 10 fF.
The same effect is the likely cause of the flat lowest points of the 2.5 fF trial recorded in ``runs/top_route.rst`` and of the earlier ``west_ready`` tables (``runs/views.rst``), whose clock arc was flat from 1 to 2.5 fF; neither was timed again to confirm it.
The added ``west_ready`` arc and the fast model's shortest paths through ``west_ready`` are now timed the same way as the other clock arcs.

The partition keeps the tables of ``write_timing_model``, because ``model_retime_clock_arcs`` is set in ``flow/tkx_top/views.tcl`` only, and its nine views came out equal to the committed ones.
The top's LEF, SDCs and insertion files did not change, and a second build of the three models gave the same bytes.

Results on ``top_final_20``'s layout (the build of commit a6259e0, in the layout that ``make_signoff_9`` rebuilt):

.. code-block:: text

   ahb_hrdata[3]      slow clock_to_output_max  rise    1.40631    1.40631       0.00 ok
   east_last          slow clock_to_output_max  rise    4.02276    4.02277      -0.01 ok
   fast clock_to_output_min    460 figures    0 outside   0 without arc or path   worst west_ready rise (0.00 ps)
   slow clock_to_output_max    460 figures    0 outside   0 without arc or path   worst west_ready rise (-0.01 ps)
   slow through_max_from         4 figures    0 outside   0 without arc or path   worst west_data[0] fall (-0.27 ps)
   check_timing_model: PASS 1796 comparisons
   check_timing_model: fault caught: the check fails and names west_data[7] slow setup rise

Since 10 and 20 fF are now table points, the check alone no longer tests the interpolation between them.
The new ``--loads`` option of ``scripts/check_timing_model.sh`` times both sides at other loads, as a probe that is not part of any verdict:

.. list-table::
   :header-rows: 1

   * - probe loads, west and east / AHB (fF)
     - models
     - figures outside 2 ps
     - worst clock-to-output difference (ps)
   * - 15 / 30
     - release 1.1 (commit 5f4b3b0)
     - 17 of 1,796
     - -3.00 (``ahb_hrdata[3]``, slow)
   * - 15 / 30
     - a6259e0
     - 0
     - -0.93 (``east_data[74]``, slow)
   * - 5 / 50
     - a6259e0
     - 0
     - -0.34 (``ahb_hrdata[7]``, slow)
   * - 30 / 100
     - a6259e0
     - 0
     - -0.39 (``ahb_hrdata[5]``, slow)

The slow model's combinational arcs into ``west_ready`` still hold ``write_timing_model``'s lumped tables, 0.27 ps from the netlist.
The transition tables are ``write_timing_model``'s too, and no check compares them.

timing_model_5: the partition's models against its routed netlist
------------------------------------------------------------------

``scripts/check_timing_model.sh --level tkx_part`` is the same check on the partition: the committed ``views/tkx_part/tkx_part_{slow,fast}.lib`` against ``build/tkx_part/6_final.v`` with its slow and fast extraction.
Both sides have the clock ``clk`` (8.474 ns) on its port, propagated, ``test_mode`` and ``scan_en`` at 0, the partition's 10 fF output loads, and no driving cell, uncertainty or derate.
Every other port is timed, ``rst_n`` and the scan data included, so the check has 2,010 figures.
It ran after release 1.1, on the partition build whose database, netlist and extraction have release 1.1's SHA-256 (``runs/release_1.1.rst``), and the committed views are release 1.1's (and release 1.0's, to the byte).
It took 12 s.

The check fails, with 376 of 2,010 figures outside 2 ps.
All 376 are the fast clock-to-output minimum of the edge rows, both edges of every bit of ``north_row_out`` and ``south_row_out``: the fast model gives them 395 to 696 ps later than the netlist's shortest path.
Every setup and hold figure is within 0.01 ps.
Every slow clock-to-output is within 1.54 ps, and every other fast one within 1.39 ps.

.. list-table::
   :header-rows: 1

   * - quantity
     - figures
     - outside 2 ps
     - worst (model - netlist)
   * - slow setup
     - 491
     - 0
     - 0.01 ps (``ctl_advance``)
   * - fast hold
     - 491
     - 0
     - 0.01 ps (``ctl_advance``)
   * - slow clock to output, longest path
     - 514
     - 0
     - -1.54 ps (``south_row_out[92]``)
   * - fast clock to output, shortest path
     - 514
     - 376
     - +696.24 ps (``south_row_out[13]``, 1.72245 ns against 1.02621 ns)

The cause is read from the paths (``part_excerpt.txt``).
Each edge-row bit is a column multiplexer in ``u_tile_store``.
In the fast netlist with the 10 fF load, ``north_row_out[93]``'s shortest path starts at a data register, ``gen_column[2].data[187]``, and arrives at 1.120 ns; its longest starts at the column select ``n_column[0]`` and runs through the select's buffer tree to the same NOR gate, arriving at 1.719 ns.
The fast model's table reads 1.718 ns at that load, the longest path.
``write_timing_model`` writes one table for each arc, from the longest path at the corner of its session, and the partition's models keep those tables (``model_retime_clock_arcs`` is set for the top only).
A reader takes the one table for both the late and the early arrival, so hold at a neighbour's row input, read through the partition's fast view, counts the edge rows' data as arriving up to 0.70 ns later than it does.
On every other output the fast table is within 1.39 ps of the netlist's shortest path, so there the shortest and longest paths are nearly equal.
The slow model has the same single table, so hold read at the slow corner through it errs the same way.
The verdict compares only the slow setup and longest paths and the fast hold and shortest paths.
The check's report now also gives the other side of each corner, outside the verdict (added after this run's first report, and run again on the same builds and views):

.. code-block:: text

   partition, committed views
   fast clock_to_output_max    514 figures    0 outside   0 without arc or path   worst south_row_out[92] fall (-1.55 ps)
   fast setup                  491 figures    0 outside   0 without arc or path   worst in_valid fall (0.01 ps)
   slow clock_to_output_min    514 figures  376 outside   0 without arc or path   worst south_row_out[13] rise (1626.78 ps)
   slow hold                   491 figures    0 outside   0 without arc or path   worst in_close fall (-0.01 ps)
   top, release 1.1's views
   fast clock_to_output_max    460 figures    2 outside   0 without arc or path   worst west_ready fall (-104.65 ps)
   fast through_max_from         4 figures    4 outside   0 without arc or path   worst west_last fall (-19.48 ps)
   slow clock_to_output_min    460 figures    2 outside   0 without arc or path   worst west_ready rise (290.60 ps)
   slow through_min_from         4 figures    4 outside   0 without arc or path   worst west_last fall (51.38 ps)

So hold at the slow corner read through the partition's slow view counts the edge rows' data up to 1.63 ns late, and through the top's slow view ``west_ready`` up to 291 ps late.
Setup at the fast corner read through the top's fast view counts ``west_ready`` up to 105 ps early.
No table of one arc can hold both sides where the paths differ, so these stand whatever the tables are: on ``timing_model_6``'s trial models the same section reads 376 figures outside at each of fast clock-to-output maximum (-696.73 ps) and slow minimum (+1,627.22 ps).
``signoff`` times the top through the views at both corners for setup and hold, and its help on levels says that it judges neither a block's Liberty against its layout nor flat timing.
Flat timing of release 1.1, with no model, read +0.187 ns hold at slow and +0.802 ns setup at fast (``make_signoff_10``).

What it means for release 1.1:

- The top is signed off with these views, so its hold at the partitions' row inputs was read optimistically. ``timing_model_6`` below puts the error there at about 0.48 ns, and the hold slack of those paths read with correct tables at +0.542 ns.
- Flat timing of release 1.1, which times both netlists with their extraction and no model (``make_signoff_10``), read +0.139 ns hold across the partitions' edges and +0.038 ns at fast over the whole design, so no path misses hold.
- The views stay as they are in release 1.1, whose partition must stay release 1.0's to the byte.

The fault run, ``--level tkx_part --fault``, raises the slow setup of ``in_data[7]`` by 0.2 ns in a copy of the slow model.
On the committed views it fails with 377 figures, and names ``in_data[7]``.
On ``timing_model_6``'s trial models, where nothing else fails, it fails on exactly that figure, so the fault is seen on its own.

timing_model_6: trial, the partition's clock arcs timed again
-------------------------------------------------------------

``scripts/trial_part_model_retime.sh`` (removed in release 1.2, whose flow does what it tried; commit 400cd8d holds it) copies the partition's final database, extraction and committed views into a scratch tree under ``build/``, sets ``model_retime_clock_arcs`` for the partition there only, and runs ``flow/scripts/model_arcs.tcl`` once for each corner, as ``flow/tkx_top/views.tcl`` does for the top.
Each clock arc is then timed on the extracted layout at nine port loads, from the shortest path in the fast session and the longest in the slow and typical ones.
It then runs the check on the trial models, and times the top's hold at the fast corner in ``func`` mode (the top's netlist, fast extraction and ``constraints/tkx_top.func.sdc``, in sta) at the partitions' row inputs, once with the committed fast view and once with the trial's.
The flow and the committed views are not changed.
It took 2 min 12 s, on the same builds as ``timing_model_5``.
A second run, with four threads in each model session instead of two, gave the same bytes for all three trial models.

The check passes on the trial models: 2,010 figures, worst 0.01 ps.

.. list-table:: Top hold at the partitions' row inputs, fast corner, ``func`` mode
   :header-rows: 1

   * - row inputs
     - committed view (ns)
     - trial view (ns)
   * - ``u_part0/north_row_in``
     - +1.0259
     - +0.5422
   * - ``u_part1/north_row_in``
     - +1.0684
     - +0.5847
   * - ``u_part1/south_row_in``
     - +1.1618
     - +0.7165
   * - ``u_part2/north_row_in``
     - +1.1043
     - +0.6206
   * - ``u_part2/south_row_in``
     - +1.1465
     - +0.7011
   * - ``u_part3/south_row_in``
     - +1.1422
     - +0.6968

(``u_part0``'s south rows and ``u_part3``'s north rows face the channel edges and have no neighbour.)
The worst path with the trial view is ``u_part1/south_row_out[46]`` to ``u_part0/north_row_in[46]``, whose arc reads 1.028 ns; with the committed view the worst is ``south_row_out[93]`` at 1.535 ns.
These sessions leave out signoff's recovery and gated-clock checks and read the flow's extraction, not signoff's copy; an OpenROAD session on signoff's own layout and extraction of ``make_signoff_10`` gave +1.0311 and +0.5474 ns at ``u_part0/north_row_in``, within 6 ps of these.

With ``--signoff`` the script also runs ``signoff run signoff/tkx_top.toml --only timing`` in a scratch checkout whose ``views/tkx_part`` holds the trial views and whose ``build/`` is the release build.
All eight timing groups passed (parasitics, electrical, slack, corners, clocks, constrained, exceptions, sdc), with setup +0.480 ns and hold +0.071 ns, the release's figures, since the top's worst paths do not pass through the row inputs.
The whole script took about 5 min with this step.

So switching the retiming on for the partition would mend its views, and on the present top layout signoff's timing would stay as it is, with the hold at the row inputs about 0.5 ns less and still passing.
It changes the partition's three Liberty views, and through them the top's build and its sign-off, so it needs a release of its own, with the partition's other views and layout kept and shown equal.

timing_model_7: views right on both sides
-----------------------------------------

A reader times setup and maximum clock-to-output from the latest arrival at a model's output, and hold and minimum clock-to-output from the earliest, at every corner.
A view with one table an arc gives both from the same table, so it can be right on one side only where the shortest and longest paths differ.
``timing_model_5`` showed how far apart they are at the partition's edge rows.

Three forms were considered.

- A pair of views per corner, one read with ``read_liberty -min`` and one with ``-max``. OpenSTA takes that pair, but ``signoff`` reads each corner's view of a macro with a plain ``read_liberty`` (its ``sta.tcl`` under ``build/signoff/tkx_top/timing``), and its ``[[macro]]`` ``lib`` key maps one file to each corner, so sign-off could not be given the pair.
- Two timing groups per output, with the same related pin and type, one tabled from the longest path and one from the shortest. The partition's views were written this way and checked: the check failed 376 of 2,010 figures, every one the fast shortest path of an edge-row bit, with the longest path's value (``north_row_out[93]`` rising, 1.71864 ns in the model against 1.12721 ns in the netlist). OpenSTA's Liberty reader keeps one group of a pin pair, type, condition and set of edges, and drops any repeat (``LibertyCell::makeTimingArcMap``), so the second group was never read.
- Three groups per output: the longest path's rise and fall tables in one, then the shortest path's rise table and its fall table in a group each. The groups then differ in their edges, so OpenSTA keeps all three as arcs of their own, and takes the latest arrival over them for setup and the earliest for hold. This is the form now written.

``flow/scripts/model_arcs.tcl`` writes it for both levels at every corner.
It times each clock-to-output arc and each combinational arc again on the extracted layout, at nine port loads, once from the longest path and once from the shortest, in the session of the model's corner.
The partition's clock arcs are now timed again as the top's have been since ``timing_model_4``, so ``scripts/trial_part_model_retime.sh`` was removed.
The transition tables are still ``write_timing_model``'s, from the longest path, in all three groups.

The check now puts both sides of each corner into its verdict: setup, hold and the longest and shortest path to each output, at slow and at fast, so 4,020 figures at the partition and 3,592 at the top.
Its planted faults are two, each in a copy of one model, and each must be the only failure of its run:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - partition
     - top
   * - setup
     - slow setup (rise) of an input 0.2 ns higher
     - ``in_data[7]``, caught alone
     - ``west_data[7]``, caught alone
   * - early
     - fast shortest-path rise table of an output given its longest path's values, as a view of one table an arc has it
     - ``north_row_out[93]``, caught alone (591.43 ps)
     - ``west_ready``, caught alone

``west_ready`` is the only output of the top whose shortest and longest fast paths differ by more than 0.01 ps (97 ps at the least load), so it carries the top's early fault.

The partition's views were written from the build of release 1.1's partition (its database, netlist and extraction have release 1.1's SHA-256), with the new step.
Only the three Liberty views changed; the LEF, the two SDC views and the insertion files came out equal to the committed ones.

.. list-table:: The partition's check, both sides of each corner in the verdict
   :header-rows: 1

   * - views
     - figures
     - outside 2 ps
     - worst
   * - release 1.1 (committed until now)
     - 4,020
     - 752: the fast and slow shortest paths of every edge-row bit
     - +1,602.80 ps, ``south_row_out[13]`` slow shortest path
   * - new
     - 4,020
     - 0
     - 0.01 ps

timing_model_8: the top's views in the new form, on release 1.1's layout
------------------------------------------------------------------------

``make top-abstract`` with the new step, on the build of release 1.1's top (``top_final_20``), before the top was built again.
The check passed 3,592 figures, worst 0.01 ps, and on release 1.1's committed top views it fails 16: ``west_ready``'s fast longest path (105 ps early) and slow shortest path (291 ps late), and the paths from ``west_last`` and ``west_data[0]`` into it, fast longest (19 ps early) and slow shortest (51 ps late).

timing_model_9: the rebuilt top and its views
---------------------------------------------

The top was built again from synthesis on the partition's new views (``top_final_21``, ``top_route.rst``), and ``make top-abstract`` wrote its views in the new form.
On that build the check passed at both levels, 3,592 figures at the top and 4,020 at the partition, each within 0.01 ps, and ``--fault`` caught both planted faults alone at both levels.

Hold at the partitions' row inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/row_input_hold.sh`` times the top in ``func`` mode with its SDC (derates and uncertainty included) and the flow's extraction, once through the partition's views and once flat, with the partition's netlist and extraction at each instance, at slow and at fast.
It reports the worst hold slack of the paths through each row-input bus.
The tables give it for release 1.1's top (``top_final_20``) with release 1.1's views and with the new ones, and for the rebuilt top (``top_final_21``) with the new ones. The flat figures use no view.

.. list-table:: Hold at the row inputs, fast corner (ns)
   :header-rows: 1

   * - row inputs
     - ``top_final_20``, release 1.1 views
     - ``top_final_20``, new views (``timing_model_6``'s at fast)
     - ``top_final_20``, flat
     - ``top_final_21``, new views
     - ``top_final_21``, flat
   * - ``u_part0/north_row_in``
     - +1.0259
     - +0.5422
     - +0.4986
     - +0.5413
     - +0.4978
   * - ``u_part1/north_row_in``
     - +1.0684
     - +0.5847
     - +0.5278
     - +0.5402
     - +0.4776
   * - ``u_part1/south_row_in``
     - +1.1618
     - +0.7165
     - +0.6260
     - +0.7174
     - +0.6269
   * - ``u_part2/north_row_in``
     - +1.1043
     - +0.6206
     - +0.5313
     - +0.6774
     - +0.5926
   * - ``u_part2/south_row_in``
     - +1.1465
     - +0.7011
     - +0.6209
     - +0.7504
     - +0.6764
   * - ``u_part3/south_row_in``
     - +1.1422
     - +0.6968
     - +0.6502
     - +0.6437
     - +0.5934

.. list-table:: Hold at the row inputs, slow corner (ns)
   :header-rows: 1

   * - row inputs
     - ``top_final_20``, release 1.1 views
     - ``top_final_20``, new views (slow views of the new form, which ``timing_model_6`` did not time)
     - ``top_final_20``, flat
     - ``top_final_21``, new views
     - ``top_final_21``, flat
   * - ``u_part0/north_row_in``
     - +2.6876
     - +1.5799
     - +1.4804
     - +1.5760
     - +1.4766
   * - ``u_part1/north_row_in``
     - +2.8233
     - +1.7157
     - +1.5916
     - +1.6179
     - +1.4770
   * - ``u_part1/south_row_in``
     - +3.0693
     - +2.1837
     - +1.9808
     - +2.1880
     - +1.9849
   * - ``u_part2/north_row_in``
     - +2.9725
     - +1.8649
     - +1.6630
     - +1.9953
     - +1.8085
   * - ``u_part2/south_row_in``
     - +3.0053
     - +2.1198
     - +1.9344
     - +2.2282
     - +2.0614
   * - ``u_part3/south_row_in``
     - +2.9286
     - +2.0431
     - +1.9383
     - +1.9209
     - +1.8030

The new fast views give ``timing_model_6``'s figures on release 1.1's layout to 0.1 ps, since the trial's fast tables were the shortest paths too.
An OpenROAD session, which reads the views as ``signoff``'s timing does (``read_liberty``, then the final database of ``top_final_21`` with its fast extraction and the same SDC), gave +0.5413 ns at ``u_part0/north_row_in`` and +0.7174 ns at ``u_part1/south_row_in``, the same as ``sta``.
On ``top_final_21`` at fast, the worst path of each bus starts through the views at the neighbour's ``south_row_out[46]`` or ``north_row_out[93]``, and flat at that bit's data register in the neighbour's ``u_tile_store``, and ends at ``n_suppressed`` or ``m_suppressed`` in ``u_judgement``.

On ``top_final_21``, hold through the new views still reads 44 to 91 ps above flat at fast and 99 to 203 ps at slow.
That is the derate: the views hold none, and flat timing derates the partition's own cells and wires too.
With the derates and uncertainty taken out of both sessions (``unset_timing_derate`` and zero uncertainty after the SDC, a scratch copy of the script), the fast figures of ``top_final_21`` agree within 26 ps, +0.7064 against +0.7327 ns at ``u_part0/north_row_in``.
The integration notes tell the user to apply derates to the views.

Between the two layouts the figures through the new views differ by up to 0.057 ns (``u_part2/north_row_in``), because the rebuilt top placed and buffered its row channels again, and the flat figures follow them.
Flat timing of ``top_final_21`` (``scripts/flat_timing.sh`` on the signoff folders of the record run) passed with +0.325 ns setup and +0.220 ns hold at slow, +0.801 ns setup and +0.038 ns hold at fast, and +0.126 ns hold across the partitions' edges at fast (release 1.1: +0.139 ns).
