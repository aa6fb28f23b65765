Slew-mend buffer trial on the top (``eco_slew_trial_1``)
=========================================================

The ECO stage of each level mends the pins that are over their slew limit on its own extraction, at sign-off's capacitance scale (``flow/scripts/eco_mend.tcl``).
It sizes up the pin's driver to the smallest size that clears the pin with setup and hold kept, and when no size does, it puts an ``sg13g2_buf_4`` beside the pin (``eco_slew_*``).
Before this trial the second branch had never run on a layout.
In the top, the readout RAMs' inputs are the only pins with a limit that a routed net can reach, 0.5952 ns at slow and 0.38 ns at fast, against 2.5074 ns for every standard-cell pin.
A buffer beside such a pin takes the long wire's slew on its own input, where 2.5 ns is allowed.

When a pin goes to the buffer
-----------------------------

A pin is a miss when ``report_check_types -max_slew -violators`` lists it as violated after the clock-buffer step.
It goes to the buffer branch when no size-up mends it, which is the case for any of the following:

* The pin's net has no single driver pin (a top-level input port, or more than one driver).
* The driver's master name does not end in ``_`` and a number (RAM, ``tkx_part``, tie cells).
* The driver is marked dont-touch.
* The driver's family has no larger size (``sg13g2_buf_16``, ``sg13g2_nand3_1``, ``sg13g2_xor2_1``, every delay cell).
* Every larger size leaves the pin over the limit that the report printed, or takes setup or hold below its floor (the lower of the worst slack at the start of the step and the level's target).

The branch itself times nothing but the pin.
Setup, hold and the slew at the new buffer's input are left to the setup rounds and to the second pass.

What the trial did
------------------

``eco_slew_trial/make_slew_miss.tcl`` loads release 1.0's routed top (``route.odb``, SHA-256 ``9a18b27b...``) as the ECO stage does.
It swaps ``u_merge/u_readout1/place5344``, the ``sg13g2_buf_16`` that drives ``A_DIN[8]`` of ``u_merge/u_readout1/u_macro`` across 626 um, for ``sg13g2_dlygate4sd3_1``.
This stands for a hold delay cell left at the head of a long wire into a RAM input.
The delay cell's family has one size, so only a buffer can mend the pin.
The script then routes the cell's two nets again with the ECO's own steps (guides for every net, ``route_in_detail``) and writes ``slew_miss.odb`` (SHA-256 ``a07f43f1...``) with no routing violation.
On that layout the pin reads 1.407 ns of slew at slow, and the RAM's setup time grows with it, so the path misses setup by 0.887 ns.

The flow has no input other than ``build/<level>/route.odb`` for the ECO, and the release's ``vars.tcl`` names the folder where synthesis ran, which no longer exists.
``eco_slew_trial/run_trial.sh`` therefore makes a folder for each step with links to this checkout's ``flow``, ``constraints`` and ``views``, the build's platform, and a copy of ``vars.tcl`` with the paths moved.
The ECO step holds a copy of ``slew_miss.odb`` as its ``route.odb`` and runs ``flow/scripts/eco.tcl`` exactly as the ``top-eco`` rule does, at three threads instead of eight.
``eco_slew_trial/slew_check.tcl`` then extracts each layout at sign-off's scale, reads the SDC again and reports the pin, as the mend times it.
The run is ``eco_slew_trial_1`` (``runs/eco_slew_trial/run_trial.sh build build/slew_trial/run1`` on commit c9e62fb with these files added).
An earlier run of the same steps by hand gave the same lines and the same ``slew_miss.odb``.

Results
-------

The first pass of the ECO buffered the pin and then, because the path still missed setup, swapped the delay cell for ``sg13g2_buf_1``.
Every other edit is the same as in release 1.0's ECO, in both passes, with arrivals and slacks within 4 ps:

.. code-block:: text

   eco: before, setup -0.887 ns (tns -1.077 ns, 3 endpoints failing), hold 0.033 ns (tns 0.000 ns, 0 failing)
   eco: buffer beside u_merge/u_readout1/u_macro/A_DIN[8], slew 0.110 ns
   eco: u_merge/u_readout1/place5344 sg13g2_dlygate4sd3_1 to sg13g2_buf_1, u_merge/u_readout1/u_macro/A_DIN[8] at 0.400 ns
   eco: 2 clock buffers, 1 slew mends, 1 delay cells made smaller, 2 gates sized up, 0 drive buffers, 3 delay cells, setup 0.056 ns, hold 0.035 ns
   eco: 20 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: before, setup 0.044 ns (tns 0.000 ns, 0 endpoints failing), hold 0.054 ns (tns 0.000 ns, 0 failing)
   eco: 0 clock buffers, 0 slew mends, 0 delay cells made smaller, 1 gates sized up, 1 drive buffers, 0 delay cells, setup 0.061 ns, hold 0.054 ns
   eco: 5 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: no repair, wrote build/tkx_top/eco.odb

The second pass extracted the first pass's routed result and found no pin over its limit.
At three threads the trial's routing took 224 s and the ECO stage 493 s.
The check of the ECO's output reads:

.. code-block:: text

   check: u_merge/u_readout1/u_macro/A_DIN[8] on u_merge/u_readout1/eco_slew_net_09736, driven by u_merge/u_readout1/eco_slew_09736/X (sg13g2_buf_4)
   check: driver pin at (1915.9, 2398.4) um, load pin at (2008.0, 2371.5) um, 119.0 um apart
   check: u_merge/u_readout1/u_macro/A_DIN[8] slew 0.1506 ns, setup slack 0.328 ns, hold slack 0.888 ns
   check: setup 0.061 ns (tns 0.000 ns), hold 0.054 ns (tns 0.000 ns)
   check: slew violators 0

.. list-table::
   :header-rows: 1

   * -
     - release ``route.odb``
     - trial ``slew_miss.odb``
     - trial ``eco.odb``
   * - driver of ``A_DIN[8]``
     - ``place5344``, ``sg13g2_buf_16``
     - ``place5344``, ``sg13g2_dlygate4sd3_1``
     - ``eco_slew_09736``, ``sg13g2_buf_4``
   * - driver to pin (um)
     - 625.9
     - 625.9
     - 119.0
   * - slew at slow (ns, limit 0.5952)
     - 0.183
     - 1.407
     - 0.151
   * - slew at fast (ns, limit 0.38)
     - 0.092
     - 0.427
     - 0.052
   * - setup slack at the pin (ns)
     - +1.038
     - -0.887
     - +0.328
   * - hold slack at the pin (ns)
     - +0.738
     - +1.294
     - +0.888
   * - worst setup (ns, slow)
     - -0.161
     - -0.887
     - +0.061
   * - worst hold (ns, fast)
     - +0.036
     - +0.033
     - +0.054
   * - pins over their slew limit
     - 0
     - 1
     - 0
   * - detailed route violations
     - 0 (route stage)
     - 0
     - 0 and 0 (two passes)

The slew that the branch prints (0.110 ns) is timed before the new net has a wire, and the extracted figure is 0.151 ns.
The buffer's name is ``eco_slew_09736``, since ``insert_buffer`` takes ``-buffer_name`` as a prefix and appends a number.

Faults in the branch
--------------------

The branch mends the pin, but it has two faults and a weakness.
The first showed in this trial, the second in ``eco_slew_trial/driver_pin_buffer.tcl``, which runs the branch's commands on an output pin of release 1.0's ``6_final.odb`` and saves nothing, and the third was found by reading the report that the branch parses.

*The buffer goes to the corner of the pin's cell, not to the pin.*
The location is the lower-left corner of the instance that owns the pin, which for a RAM pin is the RAM's corner, up to 785 um along the edge and 119 um across from the pin.
In the trial the buffer was set at the RAM's corner (1914.7, 2252.9) and the legalizer moved it 143.7 um (``max displacement 143.7 u``, against 6.7 um in release 1.0's ECO) to the row above the RAM's north-west corner.
It met the limit here, with ``A_DIN[8]`` 93 um from the RAM's west edge.
A pin near the east edge would get a buffer up to 900 um away, which is the long wire that the branch is meant to take off the pin.
Placed at the pin's own shape instead, the buffer moved 28.9 um in legalization (``eco_slew_trial_2`` below).

*A driver's own pin is taken as a load.*
``report_check_types`` lists output pins too.
When an output pin is over its limit and no size clears it, ``insert_buffer -load_pins`` on that pin returns without an error, joins the new buffer's output to the driver's output and leaves the old loads on a net with no driver.
On ``u_merge/_09032_/Y`` it reads:

.. code-block:: text

   trial: u_merge/_09032_/Y drives u_merge/place5809/A
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   trial: buffer beside u_merge/_09032_/Y, slew 0.175 ns
   trial: u_merge/_09032_/Y is on u_merge/eco_slew_net_09740 with u_merge/_09032_/Y (output), u_merge/eco_slew_09740/X (output)
   trial: u_merge/place5809/A is on u_merge/_04112_, drivers: 0

The stage must stop there instead, since a standard-cell output over 2.5 ns needs a change that the mend does not make.

*The limit is read to two decimals.*
The report prints the RAM's 0.5952 ns as 0.60, so a size that leaves the pin between 0.5952 and 0.60 ns counts as a mend, and sign-off then fails the pin.
With ``-digits 4`` the limit is read as Liberty gives it.

The change below was tried in ``eco_slew_trial_2`` and is now in ``flow/scripts/eco_mend.tcl``, with a shorter comment.
It also drops ``-net``, which ``insert_buffer`` ignores with one load pin (RSZ-0069).

.. code-block:: diff

   --- a/flow/scripts/eco_mend.tcl
   +++ b/flow/scripts/eco_mend.tcl
   @@ -94,7 +94,7 @@
    # Pins over their slew limit, each with its limit
    proc slew_misses {} {
      sta::redirect_string_begin
   -  report_check_types -max_slew -violators
   +  report_check_types -max_slew -violators -digits 4
      set text [sta::redirect_string_end]
      set misses {}
      foreach {line name limit} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
   @@ -193,9 +193,16 @@
        }
      }
      if {!$mended} {
   -    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
   +    # Stop on a driver's own pin, which insert_buffer would take as a load: the new buffer's output would join
   +    # the driver's, and the old loads would float
   +    if {[get_property $pin direction] ne "input"} {
   +      utl::error FLW 92 "$name is over its slew limit of $limit ns and no size of its driver clears it"
   +    }
   +
   +    # Place the buffer at the pin itself, since a macro's own box would put it at the macro's corner
   +    set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
   -    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
   +    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
          -buffer_name eco_slew_$slew_edits -net_name eco_slew_net_$slew_edits
        utl::report [format "eco: buffer beside %s, slew %.3f ns" $name [get_property $pin slew_max]]
      }

``eco_slew_trial_2`` ran the ECO stage by hand on the same ``slew_miss.odb``, with a copy of ``flow`` whose ``eco_mend.tcl`` carries the change (``build/slew_trial/eco_fix``).
Its ECO log has the same ``eco:`` lines as ``eco_slew_trial_1`` but for 0.043 ns in place of 0.044 ns on the second pass's first line, and both detailed routes ended with no violation.
The legalizer moved the buffer 28.9 um, to the first free row above the pin:

.. code-block:: text

   check: u_merge/u_readout1/u_macro/A_DIN[8] on u_merge/u_readout1/eco_slew_net_09736, driven by u_merge/u_readout1/eco_slew_09736/X (sg13g2_buf_4)
   check: driver pin at (2009.0, 2402.2) um, load pin at (2008.0, 2371.5) um, 31.7 um apart
   check: u_merge/u_readout1/u_macro/A_DIN[8] slew 0.1215 ns, setup slack 0.323 ns, hold slack 0.888 ns
   check: setup 0.061 ns (tns 0.000 ns), hold 0.054 ns (tns 0.000 ns)
   check: slew violators 0

The stop on a driver's own pin (``eco_slew_trial_3``)
-----------------------------------------------------

``eco_slew_trial/run_driver_trial.sh`` runs the ECO stage on a routed top whose miss is on a driver's own output pin.
``eco_slew_trial/make_slew_miss.tcl``, with ``DRIVER`` and ``MISS`` set, loads release 1.1's routed top (``route.odb`` of ``top_final_20``, the database whose ECO ``make_signoff_10`` ran), guides every net as the ECO does, and swaps ``u_registers/wire8022``, an ``sg13g2_buf_8`` that drives the net with the largest load in the top (0.838 pF at slow, read with sta on the final netlist and extraction), for ``sg13g2_dlygate4sd3_1``.
That cell's family has one size, and at 0.3 pF its output transition is already 1.89 ns at slow, so its output pin goes over the 2.5074 ns limit and no size can clear it.
The script routes the cell's two nets again with the ECO's own steps (no violation) and the ECO stage then runs as in ``eco_slew_trial_1``, at three threads.
The run is ``eco_slew_trial_3`` (``sh runs/eco_slew_trial/run_driver_trial.sh build build/slew_trial/driver1``, on the build of release 1.1, at commit 584a1f1 with these files added); it took about 4 min for the miss and 27 s for the stage.

.. code-block:: text

   trial: u_registers/wire8022 sg13g2_buf_8 to sg13g2_dlygate4sd3_1
   trial: routing again u_registers/net8023, u_registers/net8022
   trial: detailed route violations 0
   eco: before, setup -2.610 ns (tns -2.610 ns, 1 endpoints failing), hold 0.076 ns (tns 0.000 ns, 0 failing)
   eco: clock net clknet_0_u_registers\/snapshot_clk drives 32 loads, 24 of them move to 3 new buffers
   ...
   eco: buffer beside u_registers/wire8021/A, slew 0.214 ns
   [ERROR FLW-0092] u_registers/wire8022/X is over its slew limit of 2.5074 ns and no size of its driver clears it
   Error: eco.tcl, 69 FLW-0092
   trial: the ECO stage stopped on the driver's own pin (exit 1)

The stage stopped on the driver's pin, with exit status 1, and wrote no ``eco.odb``, as the stop intends.
The script passes only when the stage fails and its log names FLW-0092 on ``u_registers/wire8022/X``.
The run was made with a copy of ``make_slew_miss.tcl`` of its own, since merged into it; the merged script gave the same ``driver_miss.odb``, to the byte, and the same log lines.
Before the stop, the mend put a buffer beside ``u_registers/wire8021/A``, one of the driver's loads, which came earlier in the report's list.
That shows a weakness: the mend takes the list of misses once and times no pin again before it acts on it, so after a load has been buffered the driver's pin is judged on its first figure, and a load can be buffered on a net whose real fault is its driver.
The stop is right here, since the output pin stays far over its limit with one load fewer, but the mend would stop the same way on a pin that the earlier buffers had brought under it.

Not checked
-----------

* The final stage, ``make signoff``, DRC and LVS did not run on the trial's ``eco.odb``.
* No layout picture was made of the trial; it differs from release 1.0's top (``top_route/tkx_top_final_15.png``) by one swapped cell and one buffer.
* The ECO ran at three threads, not at the make rule's eight.
* The stop on a driver's own pin (FLW-0092) was hit through the stage in ``eco_slew_trial_3``; the slew of that pin in the spoiled layout was not printed, only the stage's own judgement of it.
* No pin between 0.5952 and 0.60 ns was tried, so the change to ``-digits 4`` made no difference in ``eco_slew_trial_2``.
* A miss on a top-level port, a second miss in the same pass, and the partition's ECO were not tried.
* Sizing to a dont-use cell was not tried.
  The size list takes every size of the family, so a ``sg13g2_dfrbp_1`` driver would be offered ``sg13g2_dfrbp_2``, which the flow does not use.
