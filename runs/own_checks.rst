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
