Runs
====

Each row is a run that decided something.
Setup is at the slow corner (slow_1p08V_125C, SRAMs' slow Liberty) and hold at the fast corner, with 5% derate and 250 ps setup uncertainty.
Up to placement the clocks are ideal and the wires estimated from placement, and hold is given only for the record.
From the clock tree on the clocks are propagated; after routing the flow reads the platform's nominal extraction, and a ``signoff`` row gives sign-off's own figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2, macros included) or utilization
     - record
   * - trial_synthesis
     - ``tkx_part``
     - synthesis
     -
     -
     -
     -
     -
     - 911,189 (8 rows), 725,422 (4 rows)
     - ``trial_synthesis.rst``
   * - part_place_1
     - ``tkx_part``
     - global and detailed placement, 8 rows
     - -0.954
     - -208.5
     - -0.149
     - not run
     - not run
     - 816,394 (51%)
     - ``part_place.rst``
   * - part_place_2
     - ``tkx_part``
     - global and detailed placement, 4 rows
     - +0.037
     - 0.000
     - -0.120
     - not run
     - not run
     - 826,805 (52%)
     - ``part_place.rst``
   * - part_place_3
     - ``tkx_part``
     - placement with ``scan_en`` held at 0 in the flow
     - -0.010
     - -0.010
     - -0.134
     - not run
     - not run
     - 817,058 (52%)
     - ``part_place.rst``
   * - top_place_1
     - ``tkx_top``
     - global and detailed placement on the placed partition's abstract
     - -5.922
     - -3,478
     - -0.161
     - 22,716 (trial global route)
     - not run
     - 7,007,087 (89%, partitions included)
     - ``top_place.rst``
   * - top_place_2 to top_place_4
     - ``tkx_top``
     - placement after each RTL fix
     - -1.559, -1.159, -1.137
     - -1,668, -3.8, -4.3
     - about -0.1
     - not run
     - not run
     - about 7,020,000
     - ``top_place.rst``
   * - top_place_5
     - ``tkx_top``
     - placement, commit with the registered dropped-lane count
     - -0.244
     - -0.402
     - -0.129
     - not run
     - not run
     - 7,020,577 (89%, partitions included)
     - ``top_place.rst``
   * - part_place_4
     - ``tkx_part``
     - placement, 3,280 um stripe
     - +0.004
     - 0.000
     - (ideal)
     -
     -
     - 52% placed
     - ``part_cts.rst``
   * - part_cts_1
     - ``tkx_part``
     - clock tree
     - -0.004
     - -0.010
     - +0.042
     -
     -
     - 54%, so the growth became 40%
     - ``part_cts.rst``
   * - part_cts_2
     - ``tkx_part``
     - clock tree, 3,360 um stripe
     - -0.488
     - -2.241
     - +0.047
     -
     -
     - 52%
     - ``part_cts.rst``
   * - part_cts_3, part_cts_4
     - ``tkx_part``
     - clock tree, rebuffer chains removed, reset delay cell
     - -0.009
     - -0.014
     - -0.225, +0.011
     -
     -
     - 52%
     - ``part_cts.rst``
   * - part_place_7
     - ``tkx_part``
     - placement, discarded: remove_buffers stripped 7,139 buffers
     - -8.648
     - -5,557.5
     -
     -
     -
     - 49%
     - ``part_route.rst``
   * - part_cts_5
     - ``tkx_part``
     - clock tree, aligner returns on the east edge
     - -0.056
     - -0.057
     - +0.046
     -
     -
     - 52%
     - ``part_route.rst``
   * - part_route_1, part_final_1
     - ``tkx_part``
     - routing, GDS
     - -0.487
     - -56.1
     - +0.039
     - 0
     - 0
     - 52%
     - ``part_route.rst``
   * - part_signoff_1
     - ``tkx_part``
     - signoff run, every check
     - -0.965
     - -185.1
     - +0.046
     - 0
     - 8,031 Min_Area (dropped patches), GDS missing
     - 52%
     - ``part_route.rst``
   * - part_route_2, part_eco_1, part_final_2
     - ``tkx_part``
     - routing with antenna rounds, ECO from the SPEF
     - -0.655
     - -73.0
     - +0.051
     - 0
     - 0
     - 52%
     - ``part_route.rst``
   * - top_place_6 to top_place_8
     - ``tkx_top``
     - placement on the 3:2 outline
     - -3.025, -2.113, -0.682
     - -323.9, -48.4, -5.8
     - (ideal)
     -
     -
     - 86% (partitions included)
     - ``top_refit.rst``
   * - top_cts_1 to top_cts_8
     - ``tkx_top``
     - clock tree against the partitions' insertion
     - -1.181 (top_cts_8)
     - -30.0
     - +0.039
     -
     -
     - 86%
     - ``top_cts.rst``
   * - part_eco_2, part_final_3
     - ``tkx_part``
     - ECO from a fresh global route, GDS
     - -0.665
     - -86.8
     - +0.033
     - 0
     - 0
     - 52%
     - ``part_route.rst``
   * - part_signoff_3
     - ``tkx_part``
     - signoff run, every check
     - -1.142
     - -195.3
     - +0.036
     - 0
     - 0 (signoff drc passed, 7,196 s)
     - 52%
     - ``part_route.rst``
   * - top_place_13, top_cts_13, top_cts_14
     - ``tkx_top``
     - placement on the outline with the south channel, clock tree
     - -0.862
     - -34.2
     - +0.043
     -
     -
     - 86%
     - ``top_cts.rst``
   * - top_route_1 to top_route_4
     - ``tkx_top``
     - routing, stopped: overflow under u_part0, then antenna repair through the clock trunk
     -
     -
     -
     - 610, then 294
     - DRT-0352 in top_route_4
     -
     - ``top_route.rst``
   * - top_route_5, top_final_1
     - ``tkx_top``
     - routing without antenna repair, 12 iterations, GDS
     - -1.011
     - -40.3
     - -0.619
     - 294
     - 28
     - 83% (partitions included)
     - ``top_route.rst``
   * - top_signoff_1
     - ``tkx_top``
     - signoff run, every check but drc (lvs, gatesim, equiv and rtl apart)
     - -1.318
     - -30.9
     - -0.575
     - 294
     - 28 Metal2 shorts (routing check); drc not run
     - 83%
     - ``top_route.rst``
   * - top_cts_15, top_cts_16
     - ``tkx_top``
     - clock tree on the top's own trunk along the strips
     - -0.095
     - -0.1
     - +0.061
     -
     -
     - 83%
     - ``top_cts.rst``
   * - top_route_6 to top_route_8, top_eco_1, top_final_2
     - ``tkx_top``
     - routing with diodes at the partitions' side pins, ECO, GDS
     - -0.107
     - -0.3
     - +0.017
     - 8,284, then 2, then 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_signoff_3
     - ``tkx_top``
     - signoff run, every check but drc, gatesim, levels and the function checks
     - -0.451
     - -2.9
     - +0.050
     - 0
     - 0 (routing check); drc not run here
     - 83%
     - ``top_route.rst``
   * - flat_timing_top3
     - both
     - flat timing of top_final_2 with part_final_3
     - -1.142 (inside the partition); +0.266 across its edge
     - -782.5
     - +0.036
     -
     -
     -
     - ``own_checks.rst``
   * - part_cts_6 to part_cts_14, part_final_4 to part_final_6
     - ``tkx_part``
     - repair against sign-off's scaled corners, with margins and SRAM output buffers
     - +0.235 (part_final_6, nominal)
     - 0.0
     - +0.108
     - 0
     - 0
     - 52.8%
     - ``part_closure.rst``
   * - part_signoff_4 to part_signoff_6
     - ``tkx_part``
     - signoff run, slack and electrical
     - -0.198, +0.169, +0.136
     - -3.0, 0.0, 0.0
     - +0.049, +0.029, +0.102
     -
     -
     - 52.8%
     - ``part_closure.rst``
   * - part_final_7
     - ``tkx_part``
     - rebuilt from the committed scripts, corners scaled as sign-off does
     - +0.136
     - 0.0
     - +0.100
     - 0
     - 0
     - 53%
     - ``part_closure.rst``
   * - top_final_3 to top_final_5, top_signoff_4, top_signoff_5
     - ``tkx_top``
     - readout output buffers, scaled corners, useful skew in u_registers
     - -0.267, -0.178, -0.028
     - -1.2, -0.8, -0.03
     - +0.030, +0.054, -0.050
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_cts_17, top_eco_5
     - ``tkx_top``
     - west_ready's gates at its pins (stopped); ECO on the new views (crashed)
     - -0.487 (tree stage)
     -
     -
     -
     -
     -
     - ``top_route.rst``
   * - top_final_6, tkx_top run of record
     - ``tkx_top``
     - no ECO, margins after the tree; signoff run without drc
     - -0.013
     - -0.013
     - +0.022
     - 0
     - 0 (routing check); drc not run
     - 83%
     - ``top_route.rst``
   * - part_final_7, tkx_part run of record, part_drc_7
     - ``tkx_part``
     - signoff run without drc, and drc apart on the same geometry
     - +0.136
     - 0.0
     - +0.102
     - 0
     - 0 (signoff drc passed apart, 7,178 s)
     - 52.8%
     - ``part_closure.rst``
   * - part_signoff_8, tkx_part run of record
     - ``tkx_part``
     - signoff run with every check on the layout of part_final_7: SIGNOFF PASS
     - +0.136
     - 0.0
     - +0.102
     - 0
     - 0 (signoff drc, 7,342 s)
     - 52.8%
     - ``part_closure.rst``
   * - top_final_7
     - ``tkx_top``
     - ``west_ready``'s own copy of its gates beside its pin
     - -0.116
     - -0.116
     - -0.051
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_final_8, top_signoff_7
     - ``tkx_top``
     - ``read_data`` skew 0.55 ns, hold margin 0.2 ns, scripted ECO; signoff slack, electrical, clocks
     - +0.024
     - 0.0
     - +0.062
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_signoff_8, tkx_top run of record
     - ``tkx_top``
     - signoff run with every check on the layout of top_final_8: SIGNOFF PASS
     - +0.024
     - 0.0
     - +0.062
     - 0
     - 0 (signoff drc, 3,642 s)
     - 83%
     - ``top_route.rst``
   * - make_signoff_1, tkx_part and tkx_top
     - both
     - make signoff from a clean checkout of cda53da: both levels rebuilt bit for bit as part_final_7 and top_final_8, SIGNOFF PASS at both
     - +0.136, +0.024
     - 0.0
     - +0.102, +0.062
     - 0
     - 0 (drc 8,362 s and 3,857 s)
     - 52.8%, 83%
     - ``make_signoff.rst``
   * - make_signoff_2, part_final_8 (first)
     - ``tkx_part``
     - make signoff from a clean checkout of 5bb129f: one row of margin, growth 1.44, 250 input diodes; stopped
     - -0.478
     - -0.860
     - +0.105
     - 0
     - 0
     - 52.4%
     - ``part_closure.rst``
   * - part_final_8 with the mend, part_signoff_10
     - ``tkx_part``
     - ECO swaps hold delay cells on setup misses; signoff run failed clocks (175.4 ps at typical), stopped
     - +0.054
     - 0.0
     - +0.105
     - 0
     - 0
     - 52.4%
     - ``part_closure.rst``
   * - part_final_8, make_signoff_3, part_signoff_11
     - ``tkx_part``
     - ECO adds a clock buffer; signoff run with every check: SIGNOFF PASS
     - +0.028
     - 0.0
     - +0.103
     - 0
     - 0 (signoff drc, 8,499 s)
     - 52.4%
     - ``part_closure.rst``
   * - top_final_9, top_signoff_9
     - ``tkx_top``
     - top on part_final_8 in make_signoff_3; signoff run failed electrical (clkbuf_0_hclk fanout 16), stopped
     - +0.011
     - 0.0
     - +0.038
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_final_10, top_signoff_10
     - ``tkx_top``
     - ECO splits the hclk root's 16 loads; signoff run with every check: SIGNOFF PASS
     - +0.011
     - 0.0
     - +0.043
     - 0
     - 0 (signoff drc, 3,560 s)
     - 83%
     - ``top_route.rst``
   * - part_final_9, make_signoff_4, part_signoff_12, tkx_part layout of record
     - ``tkx_part``
     - clean checkout of ddb6c7d: SDC read again on the extraction, ECO's legalization locked; signoff run with every check: SIGNOFF PASS
     - +0.035
     - 0.0
     - +0.103
     - 0
     - 0 (signoff drc, 8,475 s)
     - 52.4%
     - ``part_closure.rst``
   * - top_final_11, make_signoff_4
     - ``tkx_top``
     - clean checkout of ddb6c7d; the ECO's one round left -0.201 ns; final stage -0.148 ns, not signed off
     - -0.148
     - -0.355
     - +0.062
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_eco_trial_1 to top_eco_trial_4
     - ``tkx_top``
     - ECO and final stages alone on top_final_11's route: rounds, targets 0.02 to 0.1 ns, a second pass (trial 4)
     - -0.030, -0.031, not run, +0.088
     -
     -
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_final_12, top_signoff_11, tkx_top layout of record
     - ``tkx_top``
     - make top-final at 84326e5 on make_signoff_4's build: mend in rounds and a second pass; signoff run with every check: SIGNOFF PASS
     - +0.088
     - 0.0
     - +0.055
     - 0
     - 0 (signoff drc, 2,494 s)
     - 83%
     - ``top_route.rst``
   * - make_signoff_5, part_signoff_13, top_signoff_12, runs of record
     - both
     - make signoff from a clean checkout of 6e2446d, unbroken: both levels rebuilt bit for bit as part_final_9 and top_final_12, SIGNOFF PASS at both, 20 of 20 own checks pass
     - +0.035, +0.088
     - 0.0
     - +0.103, +0.055
     - 0
     - 0 (drc 5,839 s and 2,868 s)
     - 52.4%, 83%
     - ``make_signoff.rst``
   * - top_surplus_trial_1
     - ``tkx_top``
     - trial on make_signoff_5's build: the tree stage without its 4 surplus hold cells, then route, ECO, final; not signed off
     - +0.073 (route -0.030, ECO start -0.182)
     - 0.0
     - +0.057
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_antenna_trial_1
     - ``tkx_top``
     - trial on make_signoff_5's build: a diode beside each of the readout buffers' 118 logic-driven input pins, then route, ECO, final and GDS; strict antenna deck no item; not signed off
     - +0.068 (route +0.050, ECO start -0.159)
     - 0.0
     - +0.056
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - estimates_1
     - both
     - read-only on make_signoff_5's databases: the tree stage's placement estimate and a global route against the routed extraction, at sign-off's scale; hold repair of the partition moves to the global route
     - -0.478 (part), -0.722 (top), routed
     -
     - +0.101, +0.058
     -
     -
     -
     - ``part_closure.rst``
   * - part_hold_trial_2
     - ``tkx_part``
     - trial on make_signoff_5's placement: hold repair on the global route (6 delay cells, 262 before), loads moved off delay cells; tree, route, ECO, final; not signed off
     - +0.027 (route +0.158, ECO start +0.086)
     - 0.0
     - +0.056
     - 0
     - 0
     - 52%
     - ``part_closure.rst``
   * - part_hold_trial_3
     - ``tkx_part``
     - part_hold_trial_2 with the column selects clocked at the mean; the ECO splits the tree net that they join; not signed off
     - +0.095 (route +0.205, ECO start +0.132)
     - 0.0
     - +0.039
     - 0
     - 0
     - 52%
     - ``part_closure.rst``
   * - top_hold_trial_2
     - ``tkx_top``
     - trial on make_signoff_5's placement and partition views: loads moved off delay cells (4 cells out); tree, route, ECO; not signed off
     - ECO start -0.182 (route -0.030)
     -
     - +0.057
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - top_hold_trial_3
     - ``tkx_top``
     - top_hold_trial_2 with the readout buffers clocked 0.8 ns ahead; tree, route, ECO, final; not signed off
     - +0.030 (route +0.164, ECO start -0.222)
     - 0.0
     - +0.052
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - make_signoff_6, part_final_10, part_signoff_14, top_final_13, top_signoff_13
     - both
     - make signoff from a clean checkout of 3b33f95, unbroken: partition SIGNOFF PASS (31), top SIGNOFF FAIL on one readout-buffer input's slew (0.646 ns against 0.595 ns); own checks 19 of 20, every planted fault caught
     - +0.087, +0.192 (ECO start +0.132, -0.675)
     - 0.0
     - +0.038, +0.041
     - 0
     - 0 (drc 6,147 s and 2,394 s)
     - 52.4%, 83%
     - ``make_signoff.rst``
   * - top_final_14, top_signoff_14
     - ``tkx_top``
     - make top-final at 751b7cb on a copy of make_signoff_6's build: the ECO's slew mend sizes the readout buffer's driver up (0.339 ns); whole signoff run top_signoff_14: SIGNOFF PASS (32)
     - +0.192
     - 0.0
     - +0.050
     - 0
     - 0
     - 83%
     - ``make_signoff.rst``
   * - views_1
     - ``tkx_top``
     - make views on a copy of top_final_14's build, the top rebuilt from synthesis on the committed partition views: the same ``6_final.odb`` to the byte as top_final_14
     - +0.192
     - 0.0
     - +0.050
     - 0
     - 0
     - 83%
     - ``views.rst``
   * - timing_model_1 to timing_model_3
     - ``tkx_top``
     - the top's slow and fast models against the routed netlist: 932 of 1,796 outside 2 ps on top_final_14 (output load counted twice, no clock arc on ``west_ready``); after the fixes, passes on top_final_14 and top_final_15 (worst 1.18 ps), planted fault caught
     -
     -
     -
     -
     -
     -
     - ``timing_model/README.rst``
   * - views_2, top_final_15, top_pre_15
     - ``tkx_top``
     - make views with the partition's models corrected (output loads out), the top rebuilt on them; signoff --only (11 checks, bench-based goals aside) passed
     - +0.061 (ECO start -0.161)
     - 0.0
     - +0.047
     - 0
     - 0
     - 83%
     - ``views.rst``
   * - make_signoff_7, part_final_10, part_signoff_15, top_final_15, top_signoff_15
     - both
     - release 1.0: make signoff from a clean checkout of bdede7a, unbroken, signoff --release at both levels: SIGNOFF PASS (32 and 33); own checks 22 of 22, every planted fault caught
     - +0.087, +0.061 (ECO start +0.132, -0.161)
     - 0.0
     - +0.038, +0.047
     - 0
     - 0 (drc 667 s and 548 s, release rules)
     - 52.4%, 83%
     - ``make_signoff.rst``, ``release_1.0.rst``
   * - top_drc_full
     - ``tkx_top``
     - signoff run --only drc without the release bars on make_signoff_7's top: all 862 KLayout rules, passed
     -
     -
     -
     -
     - 0 (2,157 s)
     -
     - ``make_signoff.rst``
   * - bench_2
     - both
     - the merge's new tie rule: every drain held to 108 + 6 (max e_k + sum n_k); empty, sparse and uneven segments; DR-03's backlog phases; 12 of 12 runs pass, the release's tie rule fails ``segments``
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - repro_1, repro_2
     - both
     - final stage, GDS and views twice with the GDS time stamps off and the SPEF's fixed date: equal GDS and SPEF bytes, odb, DEF, netlists and views equal to release 1.0
     -
     -
     -
     -
     -
     -
     - ``reproducible_views.rst``
   * - eco_slew_trial_1, eco_slew_trial_2
     - ``tkx_top``
     - ECO's slew mend on release 1.0's routed top with a delay cell driving a readout-buffer input: the buffer branch ran, then again with the pin-placed buffer
     - +0.061
     -
     - +0.054
     -
     - 0
     -
     - ``eco_slew_trial.rst``
   * - top_final_16
     - ``tkx_top``
     - event registers without useful skew, the whole of ``u_registers`` in a region east of the readout buffers; stopped in detailed routing
     - -0.078 (tree stage, ``inserts_q[31]``)
     -
     -
     - 9,238
     -
     -
     - ``top_route.rst``
   * - top_final_17
     - ``tkx_top``
     - split counters, no region; stopped in the antenna repair's global route after 23 minutes
     - +0.387 (tree stage)
     - 0.0
     -
     - 17
     -
     -
     - ``top_route.rst``
   * - top_final_18
     - ``tkx_top``
     - split counters and their snapshot copies in a region east of the readout buffers; routed, ECO start +0.481 ns and +0.071 ns
     - +0.481 (ECO start)
     - 0.0
     - +0.071
     - 0
     - 0
     -
     - ``top_route.rst``
   * - top_final_19, top_pre_19
     - ``tkx_top``
     - top_final_18's route through the ECO with the grouped clock split, final stage and views; signoff --only slack, electrical, clocks, rebuilt passed; timing-model check 1 figure at 2.04 ps
     - +0.481 (ECO start +0.481)
     - 0.0
     - +0.074
     - 0
     - 0
     -
     - ``top_route.rst``
   * - make_signoff_8, part_signoff_16, top_signoff_16, top_final_19
     - both
     - make signoff from a clean checkout of 64795d4: partition SIGNOFF PASS (32); top SIGNOFF FAIL on crossings (hclk chain ending on the reset synchronizer's first stage); own checks 20 of 22 (the top's signoff run and the timing-model check)
     - +0.087, +0.481
     - 0.0
     - +0.038, +0.074
     - 0
     - 0
     -
     - ``make_signoff.rst``
   * - top_final_20, top_pre_20
     - ``tkx_top``
     - the top from placement with the reset synchronizer's first stage kept off the hclk chain's end; signoff --only crossings, slack, electrical, clocks, rebuilt passed
     - +0.480 (ECO start +0.480)
     - 0.0
     - +0.071 (ECO start +0.076)
     - 0
     - 0
     -
     - ``top_route.rst``
   * - make_signoff_9, part_signoff_17, top_signoff_17, top_final_20
     - both
     - first release 1.1 candidate, withdrawn: make signoff from a clean checkout of 5f4b3b0, unbroken, signoff --release at both levels: SIGNOFF PASS (32 and 33); own checks 21 of 22, the top's timing-model check failed on one arc at 2.00 ps; every planted fault caught
     - +0.087, +0.480 (ECO start +0.132, +0.480)
     - 0.0
     - +0.038, +0.071
     - 0
     - 0 (drc 667 s and 567 s, release rules)
     - 52.4%, 83%
     - ``make_signoff.rst``, ``release_1.1.rst``
   * - timing_model_4
     - ``tkx_top``
     - the top's clock arcs timed again on the extracted layout, with the extraction read again after each port-load change; on top_final_20's layout the check passed 1,796 figures (worst 0.27 ps, clock-to-output 0.01 ps), probes at 15/30, 5/50 and 30/100 fF within 0.93 ps (release 1.1's first models: 17 outside at 15/30); partition views byte-equal
     -
     -
     -
     -
     -
     -
     - ``timing_model/README.rst``
   * - segment_end_reset_1
     - ``tkx_top`` RTL
     - own proof that control mutant 103 (``segment_end_q`` without reset) changes no output of ``u_registers``, in two forms of the mutant, under two input rules proved on the west stage and the merge: PASS in 8 s; a stuck-at-1 copy fails it
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - make_signoff_10, part_signoff_18, top_signoff_18, top_final_20
     - both
     - release 1.1: make signoff from a clean checkout of a6259e0, unbroken, signoff --release at both levels: SIGNOFF PASS (32 and 33); own checks 22 of 22, every planted fault caught; views equal make_signoff_9's but the top's three models
     - +0.087, +0.480 (ECO start +0.132, +0.480)
     - 0.0
     - +0.038, +0.071
     - 0
     - 0 (drc 737 s and 694 s, release rules)
     - 52.4%, 83%
     - ``make_signoff.rst``, ``release_1.1.rst``
   * - density_1, density_2
     - both
     - the kit's density deck alone (run_drc.py --density_only) on make_signoff_10's GDS: both fail on minimum densities only (no fill), every layer but GatPoly; no maximum, window maximum or slit rule broken
     -
     -
     -
     -
     -
     -
     - ``density.rst``
   * - timing_model_5
     - ``tkx_part``
     - the partition's committed (release 1.1) views against its routed netlist, ``check_timing_model.sh --level tkx_part``: FAIL, 376 of 2,010 figures outside 2 ps, all the edge rows' fast clock-to-output minimum, 395 to 696 ps late (longest-path tables of ``write_timing_model``); setup, hold and slow clock-to-output within 1.54 ps
     -
     -
     -
     -
     -
     -
     - ``timing_model/README.rst``
   * - timing_model_6
     - both
     - trial in a scratch tree, ``trial_part_model_retime.sh``: the partition's clock arcs timed again as the top's are; check PASS 2,010 figures, worst 0.01 ps; top hold at the row inputs +0.542 ns against +1.026 ns through the committed view; signoff --only timing on the release top with the trial views: 8 groups passed, +0.480 / +0.071 ns as at release
     -
     -
     - +0.542 (row inputs only)
     -
     -
     -
     - ``timing_model/README.rst``
   * - eco_slew_trial_3
     - ``tkx_top``
     - ECO stage on release 1.1's routed top with ``u_registers/wire8022`` swapped for a one-size delay cell on a 0.838 pF net: the stage stopped with FLW-0092 on the driver's own pin, after buffering one of its loads, and wrote no ECO database
     - -2.610 (spoiled, before the ECO)
     -
     - +0.076
     -
     - 0
     -
     - ``eco_slew_trial.rst``
   * - survivors_1
     - ``tkx_part`` RTL
     - the partition's nine mutant survivors: release depth exactly 4 cycles in ``resets`` and an owed-survivors phase in ``burst`` catch all 10 and control 102 (28 of 30, 15 of 20); five more proved to change no output of ``u_part0``, two argued; top bench, coverage, mutants and faults unchanged; gatesim 24 of 24 on both levels' release netlists
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - make_signoff_11, part_signoff_19, top_signoff_19
     - both
     - make signoff from a clean checkout of 06731bd (release 1.1 with the partition's timing-model check): SIGNOFF PASS (32 and 33), every view equal to make_signoff_10's; own checks 23 of 24, the partition's timing-model check failing (376 of 2,010)
     - +0.087, +0.480 (ECO start +0.132, +0.480)
     - 0.0
     - +0.038, +0.071
     - 0
     - 0 (drc 616 s and 631 s, release rules)
     - 52.4%, 83%
     - ``make_signoff.rst``
   * - survivors_2
     - ``tkx_part`` RTL, scratch
     - the two survivors that are real faults in other instances, put in every instance of scratch copies: rank bit 10 in every level's ``right_below``, and the held registers of heap level 4, and of level 6, loaded in every cycle; the bench fails in each (2, 12 and 12 runs)
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - control_mutants_1
     - ``tkx_part`` RTL
     - SymbiYosys proofs of the partition's controls 93 and 103 (``run_control_mutant_proof.sh``): control 93's slot toggling and lost slot gate no insert, pop or level 1 write (k-induction, depth 8); control 103 leaves the six clock gates' test enables equal while ``scan_en`` rises only with ``test_mode``; PASS in 13 s, each fault mode fails (13 s)
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - timing_model_7
     - ``tkx_part``
     - views in three groups an output (longest path, shortest rise, shortest fall) from ``model_arcs.tcl``, after two groups of one pin pair failed (OpenSTA keeps the first: 376 of 2,010); check with both sides of each corner in its verdict: new views PASS 4,020 figures, worst 0.01 ps; release 1.1's views FAIL 752; both planted faults caught alone; LEF, SDC and insertion files equal to release 1.1's
     -
     -
     -
     -
     -
     -
     - ``timing_model/README.rst``
   * - timing_model_8
     - ``tkx_top``
     - the top's views in the new form on release 1.1's layout (``top_final_20``): PASS 3,592 figures, worst 0.01 ps; release 1.1's top views FAIL 16, all ``west_ready`` and the paths into it (105 ps early at fast, 291 ps late at slow)
     -
     -
     -
     -
     -
     -
     - ``timing_model/README.rst``
   * - top_final_21, top_record_21
     - ``tkx_top``
     - the top from synthesis on the partition's new views: 3 clock buffers and 1 slew size-up in the ECO, no timing edit; signoff --only size, placement, routing, power, slack, exceptions, constrained --record passed (102.89 mW)
     - +0.476 (ECO start +0.476)
     - 0.0
     - +0.083 (ECO start +0.084)
     - 0
     - 0
     -
     - ``top_route.rst``
   * - timing_model_9, row_hold_1
     - both
     - on ``top_final_21``: timing-model check PASS at both levels (3,592 and 4,020 figures, worst 0.01 ps), both faults caught alone at each; hold at the partitions' row inputs through the views and flat, at slow and fast, on release 1.1's and the rebuilt top (``row_input_hold.sh``); flat timing +0.325 / +0.220 ns at slow, +0.801 / +0.038 ns at fast, +0.126 ns hold across the partitions' edges
     -
     -
     - +0.540 (row inputs, views, fast), +0.478 flat
     -
     -
     -
     - ``timing_model/README.rst``
   * - counter_mutant_1
     - ``tkx_top`` RTL, scratch
     - the top draw's survivor 19 (``u_segments.low_q[11]`` stuck at 0 in the low half's adder) put in a scratch copy of ``tkx_counter.sv``: the counter unit bench fails (``UNIT FAIL``, first at cycle 42)
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - make_signoff_12, part_signoff_20, top_signoff_20, top_final_21
     - both
     - release 1.2: make signoff from a clean checkout of 9388c7a, unbroken (1 h 38 min), signoff --release at both levels: SIGNOFF PASS (32 and 33); own checks 24 of 24, every planted fault caught, the timing-model checks with both sides of each corner; the partition's layout and non-Liberty views equal release 1.1's, the top's files equal top_final_21's
     - +0.087, +0.476 (ECO start +0.132, +0.476)
     - 0.0
     - +0.038, +0.083
     - 0
     - 0 (drc 734 s and 542 s, release rules)
     - 52.4%
     - ``make_signoff.rst``, ``release_1.2.rst``
   * - fill_1, fill_2, fill_3, density_3
     - ``tkx_part``
     - fill trials on release 1.2's partition GDS (``flow/scripts/fill.py``): the platform's tiles left Metal2 at 16.45%; grid pieces at 0.5 um met every metal minimum but Metal3's (34.27%); the final sizes met every metal minimum, and the kit's deck alone broke AFil.g (Activ 33.17%, every free spot outside the cells filled) and TM2.c (168 s)
     -
     -
     -
     -
     - density rules only
     -
     - ``density.rst``
   * - density_4
     - ``tkx_top``
     - the top of release 1.2 filled, with TopMetal2 over the partitions: the kit's deck alone broke AFil.g alone (Activ 34.45%), every metal minimum and every window rule met (459 s)
     -
     -
     -
     -
     - density rules only
     -
     - ``density.rst``
   * - fill_timing_1
     - both
     - release 1.2's levels with ``fill_3``'s fill as grounded wires in OpenRCX (dbFill is ignored): capacitance +12.08% and +13.93%; FAIL, the partition's setup at slow -0.034 ns on ``north_row_out[41]`` (+0.087 ns without fill), every other slack met
     - -0.034 with fill (partition), +0.356 (top), +0.117 flat
     -
     - +0.031 with fill (fast)
     -
     -
     -
     - ``fill_timing.rst``
   * - part_final_11
     - ``tkx_part``
     - release 1.2's placement and tree, rows filled with decap cells before detailed routing, two port buffers in the ECO (bits 41 and 11), filled GDS
     - +0.195 (final stage)
     - 0.0
     - +0.020 (final stage)
     - 0
     - 0
     - 52.4%
     - ``part_closure.rst``, ``density.rst``
   * - top_final_22
     - ``tkx_top``
     - the top from synthesis on part_final_11's views, decap cells in its rows, filled GDS with TopMetal2 over the partitions; ECO 3 clock buffers and 1 slew size-up, as top_final_21
     - +0.476 (ECO start +0.476)
     - 0.0
     - +0.065 (final stage; ECO start +0.081)
     - 0
     - 0
     -
     - ``top_route.rst``, ``density.rst``
   * - density_5, density_6
     - both
     - the kit's deck alone on part_final_11's and top_final_22's GDS: the partition breaks TM2.c alone (it draws no TopMetal2; 216 s), the top no rule at all (595 s); Activ 41.28% and 42.35%
     -
     -
     -
     -
     - density rules only
     -
     - ``density.rst``
   * - fill_timing_2
     - both
     - part_final_11 and top_final_22 with their fill as grounded wires: capacitance +11.35% and +13.16%; PASS, setup with fill +0.099 ns (partition, slow), +0.342 ns (top), +0.140 ns flat, hold +0.011 ns (fast); ``--fault`` fails on the capacitance test
     - +0.099 with fill (partition), +0.342 (top), +0.140 flat
     -
     - +0.011 with fill (fast)
     -
     -
     -
     - ``fill_timing.rst``
   * - make_signoff_13, part_signoff_21, top_signoff_21
     - both
     - release 1.3: make signoff from a clean checkout of 847ce09, not finished: both levels bit for bit as part_final_11 and top_final_22; SIGNOFF PASS tkx_part: 32 passed; the top's run passed 28 checks and was in its drc's density deck when the session ended; every own check that ran passed with its faults caught; flat timing and the top's current density not reached
     - +0.187 (partition), +0.476 (top, fill_timing_2)
     - 0.0
     - +0.018, +0.075 (top, fill_timing_2)
     - 0
     - partition 0 (drc 1,133 s); top not finished
     - 52.4%
     - ``make_signoff.rst``, ``release_1.3.rst``
   * - flat_timing_9
     - both
     - ``scripts/flat_timing.sh`` by hand on make_signoff_13's sign-off netlists and extraction (the shared report procedures of aee9c63): FLAT TIMING PASS; +0.127 ns hold across the partitions' edges at fast
     - +0.336 (slow)
     - 0.0
     - +0.018 (fast)
     -
     -
     -
     - ``make_signoff.rst``
   * - bench_3
     - top
     - release 1.4's RTL and bench: 12 of 12 runs pass; the ``resets`` run's new sweeps: 0 of 56 early transfers on a shared bus wrong (17 on release 1.3's RTL), cut reads 17 ERROR and 13 OKAY with the value read (12 of 35 OKAY with 0 on release 1.3's RTL)
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - part_signoff_22
     - ``tkx_part``
     - release 1.4: the partition rebuilt from synthesis byte-equal to part_final_11; SIGNOFF PASS tkx_part: 32 passed (drc 1,229 s); every partition own check passed with its fault caught
     - +0.187
     - 0.0
     - +0.018
     - 0
     - 0
     - 52.4%
     - ``part_closure.rst``
   * - top_final_23
     - ``tkx_top``
     - release 1.4's top from synthesis: the counters' 594 ties up to 800 um from their loads; global route overflow 12,252, antenna repair's incremental route stopped after 40 minutes
     - +0.097 (tree)
     -
     -
     - 12,252
     -
     -
     - ``top_route.rst``
   * - top_final_24
     - ``tkx_top``
     - ties of region loads moved onto their pins; u_part3's 94 north_row_in ties in the north-west corner; global route overflow 1, refused by the detailed router (DRT-0352)
     - +0.097 (tree)
     -
     -
     - 1
     -
     -
     - ``top_route.rst``
   * - top_final_25
     - ``tkx_top``
     - every tie moved onto its load's pin; no overflow, no routing violation; ECO from -0.709 ns (22 failing) to +0.054 ns in two passes; final +0.035 ns, hold +0.024 ns
     - +0.035
     - 0.0
     - +0.024
     - 0
     - 0
     - 83% (design area 7,431,879 um2)
     - ``top_route.rst``
   * - top_signoff_22
     - ``tkx_top``
     - ``signoff run signoff/tkx_top.toml --release -j 8`` on top_final_25: FAIL on ``electrical`` (u_merge/u_readout1/_09_/Y 374.7 fF against 300 fF); slack, bench, gatesim (the new tests on both netlists), lvs, routing, antenna, mutants and the rest that finished passed; 103.72 mW
     - +0.035
     - 0.0
     - +0.031
     -
     -
     -
     - ``release_1.4.rst``
   * - top_final_26, top_signoff_23
     - ``tkx_top``
     - top_final_25's ECO again with the capacitance mend (one buffer at u_merge/u_readout1/_09_/Y); final +0.041 ns, hold +0.024 ns; SIGNOFF PASS tkx_top: 33 passed (drc with density 2,048 s, static drop 0.33% and 0.28%, mutants 29 of 30 and 19 of 20); own checks: fill_timing.sh FAIL (-0.280 ns at slow with the fill bound), current density could not run, strict antenna not finished, the rest passed
     - +0.041
     - 0.0
     - +0.031
     - 0
     - 0
     - 83%
     - ``release_1.4.rst``, ``top_route.rst``
   * - top_final_27
     - ``tkx_top``
     - top_final_26's ECO again with setup mended to 0.35 ns in up to six rounds (flow/tkx_top/eco.tcl): 39 size-ups, 3 smaller delay cells and one drive buffer in the first pass, one size-up and 4 delay cells in the second; final +0.365 ns, hold +0.024 ns; signoff's slack (--record run) +0.365 ns and +0.031 ns
     - +0.365
     - 0.0
     - +0.031
     - 0
     - 0
     - 83%
     - ``top_route.rst``
   * - fill_timing_3
     - both
     - scripts/fill_timing.sh on part_final_11's layout and top_final_27: FILL TIMING PASS; top at slow +0.365 ns without fill, +0.037 ns with it, flat +0.336 ns and +0.037 ns; on top_final_26 the same check had failed at -0.280 ns
     - +0.037 (fill)
     - 0.0
     - +0.011 (fill)
     -
     -
     -
     - ``fill_timing.rst``
   * - current_density_1
     - both
     - scripts/check_current_density.py with stray segments (an end on no shape of the net) in place of segments off any one shape: top on top_signoff_23's currents CURRENT DENSITY PASS, 95.69% of Metal1's limit at a pin-to-rail link, 63.62% on drawn shapes; fault run 3 of 3 caught on part_signoff_22's currents
     -
     -
     -
     -
     -
     -
     - ``own_checks.rst``
   * - top_signoff_24
     - ``tkx_top``
     - ``signoff run signoff/tkx_top.toml --release -j 4`` on top_final_27 in the working build: SIGNOFF PASS tkx_top: 33 passed (drc with density 1,923 s); 103.72 mW, static drop 0.33% (VDD) and 0.28% (VSS); own checks on it: outline, timing model (3,592 figures), view supply, strict antenna (no item, 1,223 s), flat timing (+0.336 ns, +0.018 ns, +0.145 ns across the edges) and current density (95.56% of Metal1's limit) passed
     - +0.365
     - 0.0
     - +0.031
     - 0
     - 0
     - 83%
     - ``release_1.4.rst``
   * - make_signoff_14
     - both
     - release 1.4: ``make signoff`` on a clean clone of 175b590, both levels built to the byte as part_final_11 and top_final_27; part_signoff_23 and top_signoff_25 SIGNOFF PASS (32 and 33 passed); signoff_checks: 29 passed, 0 failed
     - +0.187, +0.365
     - 0.0
     - +0.018, +0.031
     - 0
     - 0
     - 52.4%, 83%
     - ``make_signoff.rst``, ``release_1.4.rst``
   * - bench_4
     - top
     - ``burst``'s bound phase: 3 of 4 closes judged with ``east_ready`` low, the last full column at exactly 14 and the next close refused at 15; 12 of 12 runs pass on the RTL; ``LATENCY_LIMIT`` at 13 and at 15 fail ``burst`` (they passed every run before)
     -
     -
     -
     -
     -
     -
     - ``bench.rst``
   * - fill_4, filler_rules_1, fill_rules_1
     - both
     - the fill stage's cut rounds on part_final_11 and top_final_27; the kit's extra rules on the filler layers: release 1.4's fill 1,309 markers (partition) and 592 (top cell), the new fill none; ``check_fill_rules.sh`` on its test layout PASS, its two faults caught
     -
     -
     -
     -
     - 0 filler markers
     -
     - ``density.rst``, ``own_checks.rst``
   * - part_signoff_24 to part_signoff_26, part_drc_extra_1, top_drc_extra_1, fill_timing_4
     - both
     - the new fill: 24 FAIL drc (cuts off the grid), 25 FAIL record alone, 26 SIGNOFF PASS tkx_part: 32 passed; drc with the extra rules PASS at both levels; fill timing PASS (+0.100, +0.037 ns setup at slow); the top's release run not run on the new GDS, so no top figure of its own
     - +0.187 (partition)
     -
     - +0.018
     -
     - 0
     -
     - ``density.rst``, ``fill_timing.rst``
   * - make_signoff_15
     - both
     - release 1.5: ``make signoff`` on a clean clone of 93fa6c0, both levels built to the byte as the working build of 66153ac (release 1.4's layouts with the new fill); part_signoff_27 and top_signoff_26 SIGNOFF PASS (31 passed with ``lock`` not applicable, which passed alone afterwards, and 33 passed); part_drc_extra_2 and top_drc_extra_2 PASS, no marker with the kit's extra rules; signoff_checks: 34 passed, 0 failed
     - +0.187, +0.365
     - 0.0
     - +0.018, +0.031
     - 0
     - 0
     - 52.4%, 83%
     - ``make_signoff.rst``, ``release_1.5.rst``
