Hand-off views and timing models
================================

``make views`` now writes, for both levels, the LEF abstract, one Liberty model per corner (each in an OpenROAD session of its own), the level's mean clock insertion and the SDC of each mode as read on the final layout (``write_sdc``), all under ``build/<level>/abstract``, and lists the SHA-256 of the larger views in ``build/views.sha256``.
The text views are committed in ``views/``, and a ``[[rebuilt]]`` entry in each level's configuration holds them to the build at sign-off.
The top's synthesis, layout and sign-off read the partition's views from ``views/tkx_part``, so CI builds the top's netlist without routing the partition.

views_1: the top on the committed partition views
-------------------------------------------------

``make views`` ran in a copy of the build of ``top_final_14`` (commit 2e55abc, layout of ``make_signoff_6`` with the slew mend), with the partition's views, written by the unchanged script, committed under ``views/tkx_part``.
The partition's stages were up to date, so only its views were written again; the top reran from synthesis, because its settings now name the committed folder.
The partition's seven view files equalled the old ones to the byte, and the top came out the same too: its ``route.odb`` (``2d2d7411...``) and ``6_final.odb`` (``15a3871e...``) are ``top_final_14``'s.
The top's three models took 10 to 12 s each.

timing_model_1: the top's models against the routed top
--------------------------------------------------------

``scripts/check_timing_model.sh`` times the top's slow and fast models against the final netlist with its extraction at every west, east and AHB port, with one small SDC on both sides (``timing_model/README.rst``).
On the models of ``top_final_14`` from views_1 it failed 932 of 1,796 comparisons outside 2 ps.
Setup and hold agreed to 0.01 ps, but every output arc held the SDC's output load in its base, so the load was counted twice: clock-to-output was up to 96 ps too late at slow and up to 39 ps too late at fast, which is optimistic for hold at the neighbour's inputs.
``west_ready`` had no clock arc, although a register reaches it (``u_west/last_ok_q``, 4.65 ns at slow), and its two combinational arcs held the longest path in the fast model as well.

Fixes, all in ``make views``:

* ``flow/scripts/abstract.tcl`` disables ``set_load`` while it reads the SDC, as it did ``set_driving_cell``.
* ``flow/scripts/model_arcs.tcl`` runs after each model, in a session of its own with no derate, uncertainty or port budget. It adds the clock arc of each output that has combinational arcs only, and puts the shortest path into the fast model's combinational arcs, at every load of the table.

The first version of ``model_arcs.tcl`` took the template's seven loads (1 to 300 fF) and missed ``west_ready``'s clock-to-output by 5.4 ps at 10 fF, since the output wire bends the delay between 1 and 23 fF.
A second version, which loaded the port with each table load less the pin's capacitance, missed by 10.6 ps, so that premise was wrong.
(``timing_model_4`` in ``timing_model/README.rst`` later found the premise right: the session had read the extraction before the loads were set, and its reduced nets left the port loads out, so the tables bent at their lowest loads. The arcs are now timed with the extraction read again after each load change.)
The delay tables of the added arcs now have a point every 2.5 fF up to 25 fF beside the template's points, and on the same layout every figure came within 2 ps.

views_2: the partition's models rewritten, the top rebuilt (``top_final_15``)
------------------------------------------------------------------------------

The partition's models changed in every output arc (514 tables each), by 3.5 to 46.3 ps at slow and 1.9 to 19.5 ps at fast; ``model_arcs.tcl`` found nothing to add there, since every partition output has its clock arc and none has a combinational one.
``make views`` in the same build then rebuilt the top on them from synthesis.
No script of the top changed, but its tree stage's hold repair now sees the partitions' outputs earlier at fast, and its routed database came out different:

.. code-block:: text

   eco: before, setup -0.161 ns (tns -0.190 ns, 2 endpoints failing), hold 0.036 ns (tns 0.000 ns, 0 failing)
   eco: 2 clock buffers, 0 slew mends, 0 delay cells made smaller, 2 gates sized up, 0 drive buffers, 3 delay cells, setup 0.056 ns, hold 0.037 ns
   eco: before, setup 0.044 ns (tns 0.000 ns, 0 endpoints failing), hold 0.054 ns (tns 0.000 ns, 0 failing)
   eco: 0 clock buffers, 0 slew mends, 0 delay cells made smaller, 1 gates sized up, 1 drive buffers, 0 delay cells, setup 0.061 ns, hold 0.054 ns

Both failing endpoints before the ECO were ``u_registers/inserts_q[26]`` and its neighbour, the same counters as before.
``signoff run signoff/tkx_top.toml --only size,placement,routing,power,slack,exceptions,constrained,electrical,clocks,rebuilt,goals --record`` (``top_pre_15``) passed every check it ran but ``goals``, whose bench figures that run does not measure:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  slack        39 of 39 items passed, 28 s
   PASS  electrical   19 of 19 items passed, 28 s
   PASS  power        4 of 4 items passed, 56 s
   PASS  routing      6 of 6 items passed, 58 s
   PASS  clocks       16 of 16 items passed, 68 s
   figures: synth_cells=12378 die_area_um2=9.1949e+06 cell_area_um2=3.1719e+05 wire_length_um=1.5434e+06 power_mw=102.35
            setup_slack_ns=0.060848 hold_slack_ns=0.046593

Its figures went into ``runs/signoff.csv``.
On the models of this layout ``check_timing_model.sh`` passed 1,796 comparisons, the worst at 1.18 ps (``ahb_hrdata[21]``, clock-to-output at fast), and its fault run caught the raised setup arc of ``west_data[7]``.
The views of this layout are the ones committed, and ``make_signoff_7`` rebuilds them from a clean checkout.

The top's sign-off setup margin is +0.061 ns, against +0.192 ns on ``top_final_14``, on the path from ``u_merge/pending_slot_q[7]`` to ``u_merge/held_value_q[2]``, which the ECO did not reach since it met timing there; it was not traced further.
Before the ECO, the top now misses setup by 0.161 ns, inside the 0.17 ns target but only by 9 ps, and the layout moved with its inputs rather than with a change to the top's own scripts.
