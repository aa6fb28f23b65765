Timing model of the top
=======================

Run of ``scripts/check_timing_model.sh`` on the build of commit 2e55abc, layout ``top_final_14``, with the models ``build/tkx_top/abstract/tkx_top_{slow,fast}.lib`` that ``flow/scripts/abstract.tcl`` wrote from it.
The check times the routed netlist with its extraction at each corner, and a wrapper around the model cell, with one and the same small SDC: clk (8.474 ns) and hclk (12.5 ns) on their ports and propagated, test_mode and scan_en at 0, every port delay 0 against the port's own clock, and the output loads of the top's constraints.
Neither side has a driving cell, clock uncertainty or derate.
One run takes about 5 s (six sta sessions side by side, two threads each), and the fault run about as long.
The lines in ``report_excerpt.txt`` are taken from ``build/timing_model/report.txt`` of this run.

Result
------

The check fails, with 932 of 1,796 figures outside its 1 ps tolerance.
Every setup and hold figure agrees to 0.01 ps, and every figure of an output is too large by about the delay of its own output load.

.. list-table::
   :header-rows: 1

   * - corner
     - quantity
     - figures
     - outside 1 ps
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

``abstract.tcl`` reads the flow SDC, whose ``set_load`` puts 0.010 pF on the west and east outputs and 0.020 pF on the AHB outputs.
``write_timing_model`` writes each output's own wire and pin load as the pin's capacitance, but the base of its delay table is the arrival with the SDC's load already on the port.
When the top places its load on the model's pin, the table adds the delay of that load once more.
With the wrapper's outputs left unloaded, every clock-to-output figure came within 0.23 ps of the netlist with the loads at the slow corner and 0.10 ps at the fast one, and the input-to-output arcs within 0.19 ps.
That is the check's reference for the table's own error, and it is where the 1 ps tolerance comes from.

At the slow corner the error is pessimistic, by 37 to 49 ps on the west and east links and 78 to 96 ps on the AHB outputs.
At the fast corner it makes hold at the receiving inputs optimistic by 15 to 39 ps.
Setting the loads to zero in ``abstract.tcl`` ahead of ``write_timing_model``, as is done for the driving cells, should remove it, which this check can confirm.

Missing and max-only arcs
-------------------------

The netlist has a register path to west_ready (``u_west/last_ok_q`` through ``west_ready_copy_0``, 4.65 ns at slow and 1.88 ns at fast), but the model has no clock-to-output arc on that pin, only its two combinational arcs.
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
  Note that a ``set_timing_derate -cell_delay`` at the top derates the model's clock-to-output and combinational arcs but never its setup and hold arcs.
* The case analysis of scan_en and test_mode changes no figure at these ports.
  The netlist at the slow corner with both left free agreed with the model as closely as with both at 0.
* The output load of the flow SDC is in the output arcs, as described above.

Notes
-----

39 AHB inputs (ahb_haddr[1:0], ahb_hburst, ahb_hprot, ahb_htrans[0] and ahb_hwdata[31:3]) drive nothing in the netlist and have no arc in the model, so they are left out of the count.
OpenSTA gives such a port a slack of 0, not infinity, and the script tests each port for a timing edge first.

The fault run copies the slow model, raises the setup rise constraint of west_data[7] by 0.2 ns, and passes because the check then lists ``west_data[7] slow setup rise`` at 200.00 ps as a failure (933 of 1,796).
Since the clean model already fails, the fault run looks for that port's line, not for the verdict alone.
A missing model and a model that does not parse both stop the check with exit 2.

The typical model is not checked.
