Delaine-TKX chip integration
============================

The processor carries four Delaine-TKX blocks, one per beam, and takes each as the routed top ``tkx_top``, a hard block of 3,713.76 by 2,475.90 um.
Each block has its west link from the beam's harmonic-sum engine, its east link to the sifting stage, and an AHB-Lite slave on the fabric clock.
Inside it, the four partitions ``u_part0`` to ``u_part3`` are stacked from south to north, with the west stage in a west strip, the east stage in an east strip, and the merge, the two readout buffers, the registers and the AHB slave in a north strip.
Behaviour at the ports is given in the interface document and the specification.

Every figure names the run that made it.
Take release 1.5, commit 93fa6c0, signed off at both levels by run ``make_signoff_15``, ``make signoff`` on that commit (setup +0.365 ns, hold +0.031 ns at the top), with its GDS (see Fill).
Release 1.5 has release 1.4's cells, wires, netlists, extractions and views to the byte, and only the fill in its GDS differs; release 1.4's GDS (``make_signoff_14``, commit 175b590) breaks the kit's filler width and space rules.
Run ``make_signoff_13`` is ``make signoff`` on commit 847ce09, release 1.3, ``make_signoff_12`` on commit 9388c7a, release 1.2, ``make_signoff_10`` on commit a6259e0, release 1.1, and ``make_signoff_7`` on commit bdede7a, release 1.0; earlier runs are listed in the project's run records (Runs, make signoff).
All of them have the same outline, pins and grid.
Release 1.3 is filled and its rows hold decap cells; the partition was routed again on release 1.2's placement and clock tree (``part_final_11``), and the top built again on its views (``top_final_22``).
Its partition is signed off under the release bars (``make_signoff_13``, setup +0.187 ns, hold +0.018 ns, 20.0 mW, static drop 0.141%), and the top's release run passed every check that it reached (static drop 0.20% on VSS and 0.18% on VDD) but did not finish its ``drc``, so its top is not signed off (``runs/make_signoff.rst``).
Release 1.4 changes the top's AHB slave and core read data and keeps the partition to the byte (``part_signoff_22`` passed under the release bars), and its top is placed and routed anew.
Figures that name ``make_signoff_12`` or earlier runs were not measured again on the later layouts, which differ in their routing, and figures of earlier tops were not taken again from release 1.4's top.
The exceptions are these figures of the top of releases 1.4 and 1.5, which ``make_signoff_15`` measured: setup and hold at sign-off and with the fill bound (see Views), the static drop, 0.33% on VDD and 0.28% on VSS, and the grid's current density, at most 95.56% of Metal1's limit at a pin-to-rail link judged at Metal1's narrowest width, 63.69% on drawn shapes.
The pin and strap tables are printed by ``scripts/pin_map.tcl``, the chains by ``scripts/scan_census.tcl`` and the clock arrivals by ``scripts/clock_insertion.tcl``, each from the final database of a run (see Views).

.. figure:: ../runs/top_route/tkx_top_final_27.png
   :width: 100%

   The routed block of releases 1.4 and 1.5, run ``top_final_27``, which ``make_signoff_15`` rebuilt bit for bit: the four partitions stacked in the middle, the west stage and clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, counters, registers and AHB slave in the north strip.

Outline and placement
---------------------

Positions are in um from the block's south-west corner with the block in R0.

.. list-table:: Outline (``make_signoff_6``)
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 0 to 3,713.76
     - 0 to 2,475.90
   * - core, where the block's cells lie
     - 20.16 to 3,693.60
     - 22.68 to 2,453.22
   * - ``u_part0``
     - 170.40 to 3,530.40
     - 60.48 to 574.56
   * - ``u_part1``
     - 170.40 to 3,530.40
     - 612.36 to 1,126.44
   * - ``u_part2``
     - 170.40 to 3,530.40
     - 1,164.24 to 1,678.32
   * - ``u_part3``
     - 170.40 to 3,530.40
     - 1,716.12 to 2,230.20
   * - readout buffer 0 (``u_merge/u_readout0/u_macro``, MX)
     - 1,090.02 to 1,874.50
     - 2,252.88 to 2,371.66
   * - readout buffer 1 (``u_merge/u_readout1/u_macro``, MX)
     - 1,914.66 to 2,699.14
     - 2,252.88 to 2,371.66

Every pin touches the die edge.
The west and east edges carry 216 and 212 pins at a pitch of about 9.9 um and the north edge 99 pins at about 16.9 um, so leave room beside these edges for the chip's wires to reach them.
The south edge has no pin.
The block was built and checked in R0 only.
In another orientation the tables below turn with the block, and in R90, R270 and their mirrored forms the supply straps become vertical, which the chip's grid must then follow.

Pins
----

The west and east pins are on Metal3 and the north pins on Metal2, each a rectangle of 0.72 by 0.20 um (0.20 by 0.72 um on the north edge) that touches the die edge.
West and east positions are y and run south to north, north positions are x and run west to east.
Lane k (``west_data[48k+47:48k]`` and ``east_data[48k+47:48k]``) and the scan ports of partition k's four chains lie within the height of partition k, which serves that lane.
The clock, reset and test inputs and the west and east handshakes lie beside ``u_part0``.
``west_ready`` sits between ``west_data[0]`` and ``west_last``, the two inputs it depends on within the cycle, so you should place the engine's logic for these three pins together.

.. list-table:: West edge (216 pins)
   :header-rows: 1

   * - ports
     - dir
     - pins
     - position (um)
     - pitch (um)
   * - ``clk``
     - in
     - 1
     - 64.68
     -
   * - ``rst_n``
     - in
     - 1
     - 73.50
     -
   * - ``test_mode``
     - in
     - 1
     - 82.32
     -
   * - ``scan_en``
     - in
     - 1
     - 91.14
     -
   * - ``scan_in[0:3]``
     - in
     - 4
     - 99.54 to 126.00
     - 8.82
   * - ``west_valid``
     - in
     - 1
     - 134.40
     -
   * - ``west_data[0]``
     - in
     - 1
     - 143.22
     -
   * - ``west_ready``
     - out
     - 1
     - 152.04
     -
   * - ``west_last``
     - in
     - 1
     - 160.86
     -
   * - ``west_data[1:47]``
     - in
     - 47
     - 169.26 to 570.36
     - 8.72
   * - ``scan_in[4:7]``
     - in
     - 4
     - 617.40 to 646.80
     - 9.80
   * - ``west_data[48:95]``
     - in
     - 48
     - 656.88 to 1,121.40
     - 9.88
   * - ``scan_in[8:11]``
     - in
     - 4
     - 1,169.28 to 1,198.68
     - 9.80
   * - ``west_data[96:143]``
     - in
     - 48
     - 1,208.76 to 1,673.28
     - 9.88
   * - ``scan_in[12:15]``
     - in
     - 4
     - 1,721.16 to 1,750.56
     - 9.80
   * - ``west_data[144:191]``
     - in
     - 48
     - 1,760.64 to 2,225.16
     - 9.88
   * - ``scan_in[16]``
     - in
     - 1
     - 2,343.18
     -

.. list-table:: East edge (212 pins)
   :header-rows: 1

   * - ports
     - dir
     - pins
     - position (um)
     - pitch (um)
   * - ``east_valid``
     - out
     - 1
     - 65.10
     -
   * - ``east_last``
     - out
     - 1
     - 74.34
     -
   * - ``east_ready``
     - in
     - 1
     - 84.00
     -
   * - ``east_data[0:47]``
     - out
     - 48
     - 93.24 to 532.56
     - 9.35
   * - ``scan_out[0:3]``
     - out
     - 4
     - 541.80 to 569.94
     - 9.38
   * - ``east_data[48:95]``
     - out
     - 48
     - 617.40 to 1,081.92
     - 9.88
   * - ``scan_out[4:7]``
     - out
     - 4
     - 1,092.00 to 1,121.40
     - 9.80
   * - ``east_data[96:143]``
     - out
     - 48
     - 1,169.28 to 1,633.80
     - 9.88
   * - ``scan_out[8:11]``
     - out
     - 4
     - 1,643.88 to 1,673.28
     - 9.80
   * - ``east_data[144:191]``
     - out
     - 48
     - 1,721.16 to 2,185.68
     - 9.88
   * - ``scan_out[12:15]``
     - out
     - 4
     - 2,195.76 to 2,225.16
     - 9.80
   * - ``scan_out[16]``
     - out
     - 1
     - 2,343.18
     -

.. list-table:: North edge (99 pins)
   :header-rows: 1

   * - ports
     - dir
     - pins
     - position (um)
     - pitch (um)
   * - ``hclk``
     - in
     - 1
     - 1,865.28
     -
   * - ``hresetn``
     - in
     - 1
     - 1,882.08
     -
   * - ``ahb_hsel``
     - in
     - 1
     - 1,899.36
     -
   * - ``ahb_htrans[0:1]``
     - in
     - 2
     - 1,916.16 to 1,932.96
     - 16.80
   * - ``ahb_hwrite``
     - in
     - 1
     - 1,949.76
     -
   * - ``ahb_hready``
     - in
     - 1
     - 1,966.56
     -
   * - ``ahb_hsize[0:2]``
     - in
     - 3
     - 1,983.84 to 2,017.44
     - 16.80
   * - ``ahb_hburst[0:2]``
     - in
     - 3
     - 2,034.24 to 2,068.32
     - 17.04
   * - ``ahb_hprot[0:3]``
     - in
     - 4
     - 2,085.12 to 2,136.00
     - 16.96
   * - ``ahb_haddr[0:12]``
     - in
     - 13
     - 2,152.80 to 2,355.36
     - 16.88
   * - ``ahb_hwdata[0:31]``
     - in
     - 32
     - 2,372.64 to 2,896.32
     - 16.89
   * - ``ahb_hreadyout``
     - out
     - 1
     - 2,913.12
     -
   * - ``ahb_hresp``
     - out
     - 1
     - 2,930.40
     -
   * - ``ahb_hrdata[0:31]``
     - out
     - 32
     - 2,947.20 to 3,471.36
     - 16.91
   * - ``ahb_irq``
     - out
     - 1
     - 3,488.16
     -
   * - ``scan_in[17]``
     - in
     - 1
     - 3,504.96
     -
   * - ``scan_out[17]``
     - out
     - 1
     - 3,521.76
     -

Supplies
--------

The block has one pair of supply nets, VDD (1.2 V) and VSS, and no power domains.
Its supply pins are its TopMetal2 straps, horizontal, 2.2 um wide and running the full width of the die, with VSS and VDD alternating every 37.8 um.

.. list-table:: Supply straps on TopMetal2 (``make_signoff_6``)
   :header-rows: 1

   * - net
     - straps
     - centre y (um)
     - x (um)
   * - VSS
     - 32
     - 36.28 + 75.6k, k = 0 to 31 (36.28 to 2,379.88)
     - 0 to 3,713.76
   * - VDD
     - 32
     - 74.08 + 75.6k, k = 0 to 31 (74.08 to 2,417.68)
     - 0 to 3,713.76
   * - VDD
     - 1
     - 26.00
     - 120.62 to 3,584.32, not reaching either edge

Each full-width strap is one pin shape, with a further pin shape 2.0 um long at each end on the die edge.
Below TopMetal2 the block's grid has Metal1 rails in the rows, vertical TopMetal1 straps 2.2 um wide with VDD and VSS alternating, and Metal5 straps over the SRAMs, which join their Metal4 supply pins.
Each net's TopMetal1 straps repeat every 75.25 um in the west, east and north strips and every 75.6 um inside the partitions, and its Metal5 straps every 15 um.
The partitions' own supply pins are their TopMetal1 straps, which the top joins from its TopMetal2 straps.

TopMetal2 is the kit's top metal, so the chip cannot reach the straps from above.
Your grid must join them at the block's west and east edges, either by running the chip's TopMetal2 straps at the same heights (pitch 75.6 um, VSS at 36.28 um and VDD at 74.08 um above the block's origin) into the pin shapes on each edge, or by continuing the block's straps a short way past its edges onto TopMetal1 straps of your own beside the block.
Place the block so that its origin lies on the chip's strap grid, or the straps will not line up.
TopMetal2 between the straps holds the block's fill, so no chip wire may run over the block on TopMetal2, and one on TopMetal1 would short the block's own straps.

Sign-off's static drop of 0.203% on VSS and 0.180% on VDD (``make_signoff_12``; 0.298% and 0.201% in ``make_signoff_9``, 0.178% and 0.146% in ``make_signoff_7``) takes every strap as an ideal supply along its whole length, since each strap is a pin.
The drop along the straps from your feeds on the two edges is therefore not in that figure, and you must count it in the chip's analysis.
As an estimate, not a run: the block draws 102 mW at typical on the workload (``make_signoff_5``, of which 80.0 mW in the 18 SRAMs), about 85 mA, and 32 straps of TopMetal2 at 0.0145 ohm per square, 1,688 squares each, fed at both ends under an even load, drop about 8 mV (0.7%) at the middle on each net.
The current density of the block's grid is at most 54.5% of Metal1's DC limit, on VDD in the north strip (``make_signoff_12``; 61.4% in ``make_signoff_9``, 35.8% in ``make_signoff_7``).

Routing layers
--------------

Signals of the block route on Metal2 to Metal5, and Metal1 is used only inside cells and for the rails.

.. list-table:: Layer use inside the outline
   :header-rows: 1

   * - layer
     - direction
     - use
     - signal wire (um, ``make_signoff_5``)
   * - Metal1
     - horizontal
     - cells and rails
     - 0
   * - Metal2
     - vertical
     - signals, north pins
     - 397,676
   * - Metal3
     - horizontal
     - signals, west and east pins
     - 596,182
   * - Metal4
     - vertical
     - signals, SRAM supply pins
     - 137,822
   * - Metal5
     - horizontal
     - signals, straps over the SRAMs
     - 382,433
   * - TopMetal1
     - vertical
     - supply straps only
     - 0
   * - TopMetal2
     - horizontal
     - supply straps only, the supply pins
     - 0

The figures count the top's own wires in ``top_signoff_12``, and the partitions route on the same layers.
Treat Metal1 to TopMetal1 as fully taken over the whole outline.
TopMetal2 carries the straps and, between them, the block's fill (see Fill), so treat it as fully taken too.
Up to release 1.2 the chip could pass wires across the block on TopMetal2 between the straps; the fill now takes that room.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - setup / hold uncertainty
     - reaches
   * - ``clk``
     - 8.474 ns (118 MHz)
     - 40 ns
     - 250 / 50 ps
     - the partitions, the west and east stages, the merge, the readout buffers and the core registers
   * - ``hclk``
     - 12.5 ns (80 MHz)
     - 40 ns
     - 375 / 50 ps
     - the AHB slave and the fabric-side registers

The two clocks are asynchronous, and the block synchronizes every crossing itself, so you can drive them from unrelated sources.
Inside, ``clk`` runs up a trunk of ``sg13g2_buf_16`` in the west strip with a tap beside each partition's clock pin and one for each strip, and delay cells ahead of the taps bring the registers behind each tap close to the latest of them at the slow corner.

The table gives the clock arrival at each corner from an ideal edge at the block's pin, midway between early and late with the 5% derates, as sign-off takes it.
The top's own registers are timed on the routed extraction of the corner, and each partition's registers are its clock pin's arrival plus the insertion that the partition's view gives (``tkx_part_<corner>_insertion.tcl`` beside its Liberty).
On ``make_signoff_5`` the same script gave sign-off's own means to the picosecond at slow and typical, and 0.03 ns less at fast, where sign-off times its own extraction.
The readout buffers are clocked 0.8 ns ahead of the registers on purpose, since their outputs start the top's longest read path.

.. list-table:: Clock arrival from an ideal edge at the pin (ns, ``top_final_21``)
   :header-rows: 1

   * - where
     - slow
     - typical
     - fast
   * - ``clk``, the top's 2,134 registers, mean
     - 3.426
     - 2.195
     - 1.496
   * - ``clk``, the top's registers, earliest to latest
     - 3.221 to 4.023
     - 2.032 to 2.586
     - 1.381 to 1.761
   * - ``clk``, the partitions' clock pins
     - 1.412 to 1.728
     - 0.917 to 1.082
     - 0.624 to 0.728
   * - partition's insertion from its clock pin, as its view gives it
     - 1.753
     - 1.155
     - 0.797
   * - ``clk``, the partitions' registers, mean of each
     - 3.165 to 3.481
     - 2.072 to 2.237
     - 1.421 to 1.525
   * - ``clk``, the readout buffers' clock pins
     - 2.460 to 2.466
     - 1.572 to 1.577
     - 1.062 to 1.066
   * - ``hclk``, the top's 78 registers, mean
     - 0.657
     - 0.432
     - 0.300

The top's timing models give the same tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, the earliest and latest register at the late derate (``clk`` 2.460 to 4.023 ns at slow, 1.062 to 1.761 ns at fast; ``hclk`` 0.638 to 0.724 ns and 0.289 to 0.338 ns, rising edge).
Their setup, hold and clock-to-output arcs already hold this insertion, so a chip timed with the models needs no latency of its own for the block's clock pins.

The port budgets below count from the top's ``clk`` register whose arrival is nearest the mean of the top's own registers (``hclk`` alike), so the block's pin insertion is that mean.
Your tree should reach the ``clk`` pin of each block that much ahead of the registers of the engine and the sifting stage that face it, and the ``hclk`` pin that much ahead of the fabric's registers on the AHB bus.
Balance at the slow corner, where setup closes, and check hold with the fast figures.
The top's own registers spread over 0.802 ns at the slow corner (``top_final_21``; 0.788 ns in release 1.1), against 1.368 ns in release 1.0, whose event registers were clocked 0.6 ns early.
Sign-off holds every register on a port path within 0.5 ns of the mean, and the worst was 0.205 ns (``make_signoff_12``, ``u_east`` at slow; 0.216 ns in release 1.1), which the budgets allow for.

The ``clk`` pin drives one ``sg13g2_buf_16`` 71 um inside the west edge, 22.8 fF in all at the slow corner.
The ``hclk`` pin drives one ``sg13g2_buf_16`` about 0.77 mm away in the north strip, 90 fF in all at the slow corner (``top_final_20``, not measured again on ``top_final_21``, whose floorplan and clock trunk are the same), so it needs a strong driver.
The SDC drives both pins with ``sg13g2_buf_4``, as sign-off times them, which puts the means 0.06 ns later on ``clk`` and 0.29 ns later on ``hclk`` at the slow corner than the ideal edge of the table (``make_signoff_6``).

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain inside the block.
You can drive them from any source, without timing against the clocks, as long as each low pulse lasts its minimum length.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low
     - alone
   * - ``rst_n``
     - 100 ns
     - Core state returns to reset and the 384-cycle heap sweep runs again, so results and counters are lost. ``west_ready`` and ``east_valid`` stay low until the sweep ends. A core-side AHB access ends with an ERROR response once the fabric sees the core in reset, or OKAY with the value read if the core had already answered it. Fabric-side registers keep their values and stay readable.
   * - ``hresetn``
     - 100 ns
     - Fabric-side registers return to their reset values and a pending AHB access is abandoned. The core keeps its state and traffic continues. A request that the core has already seen completes as it was issued.
   * - both
     - 100 ns
     - Both of the above.

All four partitions and the top's core logic leave reset in the same cycle, so the block needs no reset sequencing of its own, and no block depends on another's state.
While the fabric side is in reset, and for three ``hclk`` cycles after its synchronizer releases it, ``ahb_hreadyout`` stays low.
On a bus with several slaves, where ``ahb_hready`` can be high in those cycles, the slave registers each address phase that the bus completes after ``hresetn`` rises and serves it as issued once it has settled, with ``ahb_hreadyout`` low until then.
At slower clocks each minimum length grows by the larger of the ratios of the ``clk`` period to 8.474 ns and of the ``hclk`` period to 12.5 ns.
With ``test_mode`` high the reset ports drive the internal resets directly, without the synchronizers.
Inside the block each reset port is held to one period of its clock (``set_max_delay`` from the port, without clock latency) up to its synchronizer.

Port budgets
------------

The block is timed with the budgets below outside it, counted from the register nearest the mean clock arrival (see Clocks), with a driver of ``sg13g2_buf_4`` at every input, a load of 10 fF at every output and 20 fF at the AHB outputs.
Your side must meet them: an input budget is the time from the clock edge at the block's mean register to the signal's arrival at the pin, and an output budget is the time the signal may take from the pin to your register, its setup included.
The SDC, the sign-off limits and the specification give the same figures.
Minimum delays are 0 throughout. An input must therefore not change before the clock edge at the block's mean register, and an output may change right after that edge, so the registers that take the outputs must need no hold time beyond it.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
     - what the block keeps
   * - ``west_valid``, ``west_data``, ``west_last``
     - ``clk``
     - 3.8
     -
     - 8.474 - 3.8 - 0.25 = 4.42 ns to its west stage
   * - ``west_ready``
     - ``clk``
     -
     - 3.4
     - the in-to-out path below
   * - ``east_ready``
     - ``clk``
     - 3.8
     -
     - 4.42 ns to a register at the east edge
   * - ``east_valid``, ``east_data``, ``east_last``
     - ``clk``
     -
     - 3.4
     - 8.474 - 3.4 - 0.25 = 4.82 ns from the flops of the east skid buffer
   * - AHB inputs (``ahb_hsel`` to ``ahb_hready``)
     - ``hclk``
     - 6.3
     -
     - 12.5 - 6.3 - 0.375 = 5.8 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq``
     - ``hclk``
     -
     - 6.3
     - 5.8 ns
   * - ``test_mode``, ``scan_en``
     - both
     - 3.8 on ``clk``, 6.3 on ``hclk``
     -
     - static within a mode
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk``
     - 3.8
     - 3.4
     -
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``hclk``
     - 6.3
     - 6.3
     -
   * - ``rst_n``, ``hresetn``
     - none
     -
     -
     - one period of its clock to the synchronizer

The west link is the tight one.
``west_ready`` follows ``west_data[0]`` and ``west_last`` through a few gates in the same cycle, so the engine's launch of those two inputs and its capture of ``west_ready`` form one path through the block, which leaves 8.474 - 3.8 - 3.4 - 0.25 = 1.02 ns inside.
The block holds that path beside its pins with its own copy of the gates.

.. list-table:: The ``west_ready`` path inside the block (``make_signoff_6``)
   :header-rows: 1

   * - corner
     - longest in to out (ns)
     - setup slack (ns)
     - shortest in to out (ns)
     - hold slack (ns)
   * - slow
     - 0.587
     - +0.437
     - 0.337
     - +0.287
   * - typical
     - 0.365
     - +0.659
     - 0.208
     - +0.158
   * - fast
     - 0.236
     - +0.788
     - 0.138
     - +0.088

Your engine must launch ``west_data[0]`` and ``west_last`` from flops, never make them depend on ``west_ready`` in the same cycle (that would close a loop through the block), and capture ``west_ready`` within 3.4 ns.
``west_ready`` may be low for thousands of cycles at a segment end while the heaps drain and merge, and the engine must hold its beat until then.
With :math:`e_k` empty entries and :math:`n_k` crossings in partition k's heap, the drain takes at most :math:`108 + 6 (b + \max_k e_k + \sum_k n_k)` cycles, where b (at most 3 x ``TILE_ROWS``) is the largest number of survivors that a partition still has to offer to its heap when ``west_last`` is accepted (specification, Drain time): 3,174 for a segment without crossings or for balanced full heaps, 3,174 plus 6 for each crossing and each such survivor of a sparse segment, and up to 12,444 at 4 tile rows when one partition holds all the weakest crossings.
Release 1.0 took 11,500 to 12,300 cycles for any segment whose heaps held empty entries.

Modes and test
--------------

The block has two timing modes, ``func`` with ``test_mode`` and ``scan_en`` low, and ``shift`` with both high and both clocks at 40 ns (25 MHz).
Tie or drive ``test_mode`` and ``scan_en`` low in mission mode.
While either is high every clock gate passes its clock, and with ``test_mode`` high the reset ports drive the internal resets directly, so shifting cannot clear the chains through a synchronizer.
A capture with ``test_mode`` high and ``scan_en`` low has no timing mode of its own and has not been timed.

Every flop of the block is on one of 18 chains, each on one clock, and no chain ends on a synchronizer's first stage.
The shift enable of every flop comes from ``scan_en``.
Each scan output is driven through a buffer beside its pin from the chain's last flop.

.. list-table:: Scan chains (``make_signoff_6`` and ``make_signoff_7``, the same)
   :header-rows: 1

   * - chains
     - input
     - output
     - clock
     - flops
   * - 4k to 4k+3, partition k's chains 0 to 3
     - ``scan_in[4k+3:4k]``, west edge beside partition k
     - ``scan_out[4k+3:4k]``, east edge beside partition k
     - ``clk``
     - 700, 700, 700, 698
   * - 16, the top's core chain
     - ``scan_in[16]``, west edge at 2,343.18
     - ``scan_out[16]``, east edge at 2,343.18
     - ``clk``
     - 2,121
   * - 17, the top's fabric chain
     - ``scan_in[17]``, north edge at 3,504.96
     - ``scan_out[17]``, north edge at 3,521.76
     - ``hclk``
     - 78

.. list-table:: Flops on chains (``make_signoff_6`` and ``make_signoff_7``, the same)
   :header-rows: 1

   * - level
     - flops
     - on chains
     - clock gates
   * - ``tkx_part``, each of four
     - 2,798
     - 2,798 (100%)
     - 6
   * - ``tkx_top``, own
     - 2,199
     - 2,199 (100%)
     - 1
   * - whole block
     - 13,391
     - 13,391 (100%)
     - 25

The 25 clock gates (six in each partition and one in the top) are latches, not flops, and are not on the chains.
The 18 SRAMs are on no chain and their BIST ports are tied low, so the block gives no access for memory test.
``scripts/run_scan_shift.sh`` shifts a pattern through every chain of the routed block in a gate-level simulation, and passed on all 18 chains in ``make_signoff_7``.
No ATPG patterns have been made.

Fill
----

The block is filled, and you must add no fill over it.
Its rows are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells first and with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` where these do not fit, before detailed routing.
Its GDS holds metal, Activ and GatPoly fill on datatype 22 of each layer, drawn by ``flow/scripts/fill.py`` in each level's top cell.
Each partition holds its own fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1.
The top cell holds the fill of the strips, the channels and the SRAM halos on those layers and on TopMetal2, which it also fills over the partitions between its supply straps, since the partitions draw no TopMetal2.
Metal5 to TopMetal2 fill also lies over the top's two SRAMs, which draw nothing above Metal4.
No Activ or GatPoly fill lies over a cell, an SRAM or a partition.
The fill floats.

Every fill piece is at least 1 um wide and 0.42 um from the next one on Activ and Metal1 to Metal5, 5 um and 3 um on TopMetal1 and TopMetal2, and 1.4 um and 0.8 um on GatPoly, measured as the kit's filler rules measure them, corner to corner included.
These rules (MnFil.a1 and MnFil.b among them) are in the kit's extra rule deck, which you must run on the block's GDS, since a sign-off run of a design this large leaves it out by default.
Release 1.5's GDS meets them: the kit's drc with the extra rules found no marker in the partition or in the top cell, with the partitions taken as black boxes there (``make_signoff_15``).
Take release 1.5's GDS, ``build/tkx_top/6_final.gds`` of commit 93fa6c0, whose SHA-256 the release record gives; release 1.4's breaks MnFil.a1 and MnFil.b.

.. list-table:: Row fill cells (``part_final_11``, ``top_final_22``)
   :header-rows: 1

   * - level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - ``sg13g2_fill_2``
     - ``sg13g2_fill_1``
   * - ``tkx_part``, each of four
     - 48,515
     - 9,118
     - 11,201
     - 12,057
   * - ``tkx_top``, own
     - 61,715
     - 3,492
     - 4,670
     - 5,000

.. list-table:: Density of the filled block, by the kit's density deck (``density_5``, ``density_6``)
   :header-rows: 1

   * - layer
     - kit minimum
     - kit maximum
     - ``tkx_part`` alone
     - ``tkx_top``
   * - Activ
     - 35
     - 55
     - 41.28
     - 42.35
   * - GatPoly
     - 15
     -
     - 25.33
     - 23.92
   * - Metal1
     - 35
     - 60
     - 42.37
     - 44.50
   * - Metal2
     - 35
     - 60
     - 39.94
     - 44.21
   * - Metal3
     - 35
     - 60
     - 38.36
     - 43.86
   * - Metal4
     - 35
     - 60
     - 49.01
     - 50.99
   * - Metal5
     - 35
     - 60
     - 44.81
     - 48.39
   * - TopMetal1
     - 25
     - 70
     - 34.74
     - 34.59
   * - TopMetal2
     - 25
     - 70
     - 0.00
     - 35.32

The partition alone breaks TM2.c, since it draws no TopMetal2, and every other global rule holds at both levels.
At the top, which ``signoff``'s drc judges with the partitions' fill inside, no global or window rule is broken.

Your chip's fill must stay out of the block's outline.
The block's fill keeps 0.44 um (Metal3) or 0.5 um (Metal1, Metal2, Metal4, Metal5) inside the outline, 4.9 um on TopMetal1 and TopMetal2, 1.0 um on Activ and 10 um on GatPoly, and the block's pins and supply straps reach the outline.
Keep your fill 1.0 um from the outline on Activ, GatPoly and Metal1 to Metal5, and 5 um on TopMetal1 and TopMetal2, which holds the kit's fill spaces to the block's shapes.
The block's timing is met with the fill's capacitance held as a bound by the project's own check, not by ``signoff``'s extraction (see Views, and the project's run records, Timing with fill).

Memory release
--------------

The block contains 18 of the kit's single-port SRAMs, all in shapes that the memory release keeps.
Each partition has one ``RM_IHPSG13_1P_64x64_c2_bm_bist``, one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and two ``RM_IHPSG13_1P_512x32_c2_bm_bist``, and the top has two more ``RM_IHPSG13_1P_256x64_c2_bm_bist`` as readout buffers.
The release withdraws the 512x64 shape.

``scripts/release_platform.sh`` builds the platform copy that the flow reads, under ``build/platform/ihp-sg13g2``.
It copies the OpenROAD-flow-scripts platform, removes every view of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and every line that names it, and takes the LEF, GDS, CDL, Verilog and the three Liberty corners of the released shapes from the kit.
It stops if the withdrawn shape is still named anywhere or a released view differs from the kit's.
It keeps the copy when neither its inputs nor the copy have changed, so the stages downstream rebuild only on a real change.
The kit's Liberty is used because the platform's own 64x64 and 256x64 views give ``A_DOUT`` a maximum capacitance that no load meets.
The SRAMs' fast Liberty is characterized at 1.32 V and -55 C, while the standard cells' is at 1.32 V and -40 C, and the fast corner pairs the two as shipped.
``scripts/check_release_macros.sh`` elaborates the partition against the copy and fails if it uses a memory that the release does not have.

The block's GDS already contains the SRAMs' layouts from the same kit views.
If the chip uses the kit's SRAMs too, take them from the same release, so that the cells of the same name agree.

Views
-----

``make views`` builds both levels from the sources and writes their views under ``build/``.
The text views that you need without running the flow are committed in ``views/``, and each level's sign-off run holds them equal to the ones just built.
The larger views are not committed, and the release record gives their SHA-256 from the release run.

.. list-table:: Views of the block
   :header-rows: 1

   * - view
     - file
     - committed
   * - abstract LEF, with the gate or diffusion area behind each signal pin
     - ``views/tkx_top/tkx_top.lef``
     - yes
   * - timing model at slow, typical and fast
     - ``views/tkx_top/tkx_top_<corner>.lib``
     - yes
   * - SDC of ``func`` and ``shift``, with each budget resolved to its reference register
     - ``views/tkx_top/tkx_top.<mode>.sdc``
     - yes
   * - final database, DEF, netlist, and netlist with supplies
     - ``build/tkx_top/6_final.odb``, ``.def``, ``.v``, ``_pg.v``
     - no
   * - GDS, with the partitions and SRAMs merged in, and filled (see Fill)
     - ``build/tkx_top/6_final.gds``
     - no
   * - extraction at the slow corner's maximum (capacitance times 1.12) and the fast corner's minimum (0.88)
     - ``build/tkx_top/6_final_slow.spef``, ``6_final_fast.spef``
     - no
   * - the partition's views of the same kinds
     - ``views/tkx_part/``, ``build/tkx_part/6_final.*``
     - as above

Make ``build/`` a link to a folder outside the checkout first.
``make views`` takes about 50 minutes at eight threads, and each stage reruns only when the content of its inputs changes.
The top is built on the partition's committed views, so a change inside the partition reaches the top only once its new views are committed.

Each timing model is written from the routed extraction of its corner, in an OpenROAD session of its own, with the flow's SDC but without its driving cells and output loads, which the model would otherwise count twice.
The arcs hold the clock tree inside the block, but no derate and no clock uncertainty, so apply your own.
Note that OpenSTA scales a model's delay arcs by a cell-delay derate but leaves its setup and hold arcs as they are (``timing_model_1``), so cover the derate of the block's own paths at its inputs with uncertainty or a smaller budget.

Every view is right for both setup and hold at its corner.
Each output has three timing groups for each related pin: the first holds the longest path's rise and fall tables, the second the shortest path's rise table, and the third its fall table.
Your timer must keep all three and take the latest arrival over them for setup and maximum clock-to-output, and the earliest for hold and minimum clock-to-output.
OpenSTA does so, as the ``read_liberty`` of OpenROAD and ``sta`` on this project's machine, since the groups differ in their edges.
A reader that keeps one group of a pin pair, or merges repeated groups, takes the wrong side, so check yours against the table below before you use the views.
The input arcs (setup and hold) are single tables, written by ``write_timing_model`` from the longest data path for setup and the shortest for hold.

``flow/scripts/model_arcs.tcl`` writes the output groups.
It times each clock-to-output arc and each combinational arc again on the extracted layout, at both sides of the corner, with the output wire's resistance times your load, which ``write_timing_model``'s lumped tables leave out.
It also adds the clock arc of ``west_ready``, which ``write_timing_model`` leaves out because ``west_ready`` also has combinational arcs from ``west_data[0]`` and ``west_last``.
Each table has nine points, at the pin's capacitance plus 0 to 300 fF of port load, because your tool adds the pin's capacitance to the load that you set.
The transition tables are ``write_timing_model``'s, from the longest path, in all three groups.

The cell's area in each timing view is the block's footprint, taken from the die outline, so it equals the LEF's ``SIZE``.
The supplies ``VDD`` and ``VSS`` are ``pg_pin`` groups (``primary_power`` and ``primary_ground``) with a ``voltage_map`` at the corner's voltage, and every signal pin and bus names them as its related power and ground pins.
``write_timing_model`` makes signal inputs of the two supply pins, and these are removed.
``cell_leakage_power`` is the leakage of the final layout at the view's corner, in the library's unit (1 pW), as ``report_power`` gives it in the same session with the SRAMs included and ``test_mode`` and ``scan_en`` at 0.
The top's figure counts each partition at the leakage of the partition's committed view, so write the partition's views and commit them before the top's.

``flow/scripts/view_supply.tcl`` writes these items at the end of each corner's ``model_arcs.tcl`` session.
``scripts/check_view_supply.sh`` holds the views of both levels against their LEFs and a fresh power report of each layout, and reads every view with ``sta``.

The views and the SPEF come from the extraction without fill, as ``signoff``'s timing does, since neither extraction sees fill that lies in the GDS alone.
``scripts/fill_timing.sh`` times the block with its fill held at ground in the extraction, which bounds each net's capacitance with fill from above, and meets setup and hold at every corner in both modes and flat (``make_signoff_15``).
With that bound the top's worst setup at slow falls from +0.365 to +0.037 ns, the partition's from +0.186 to +0.100 ns, and the worst hold, at fast, from +0.020 to +0.011 ns, inside the partition.

``scripts/check_timing_model.sh`` times the slow and fast views of each level against its final netlist and extraction at every port, with the SDC's loads, and holds every setup, hold, longest-path and shortest-path figure of both corners within 2 ps.
The typical views are written the same way, and no check compares them.
The paths that differ most between the two sides are these, so a view of one table an arc misreads them:

.. list-table:: Shortest against longest path, fast corner, 10 fF (the partition in ``timing_model_7``, the top in ``timing_model_9``)
   :header-rows: 1

   * - output
     - shortest path (ns)
     - longest path (ns)
     - cause
   * - ``tkx_part`` ``north_row_out[93]`` rising
     - 1.127
     - 1.719
     - each edge-row bit is a column multiplexer, whose data register is nearer than its column select
   * - ``tkx_top`` ``west_ready``
     - 1.768
     - 1.920
     - ``u_west/close_ok_q`` reaches it through one gate fewer than ``u_west/ready_q``, which also drives a long wire

You can use:

* the LEF for placement and routing, and the GDS for the chip's merge, DRC and LVS, with ``6_final_pg.v`` as its netlist
* the timing models for chip-level timing, or the netlist ``6_final.v`` and its extraction with the partition's models, as the top is signed off
* flat timing with the partitions' own netlists and extraction, as ``scripts/flat_timing.sh`` times the two levels
* the SDC views to time the block alone as sign-off does

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - limitation
     - figure
   * - The partition's hold margin at fast is small, and no extraction of the block sees its fill, which a grounded-fill bound stands in for (see Views).
     - hold at fast +0.018 ns at sign-off (``make_signoff_13``) and +0.011 ns with the bound; setup at slow +0.186 and +0.100 ns in the partition, +0.365 and +0.037 ns in the top, without and with the bound (``make_signoff_15``)
   * - The timing models hold no derate and no clock uncertainty (see Views).
     - the top's derates and uncertainty, put on the netlist alone, moved setup by up to 0.595 ns and hold by up to 0.276 ns at its ports (``timing_model_1``); the top's hold at the partitions' row inputs reads 44 to 91 ps higher through the partition's views than flat at fast (``timing_model_9``)
   * - Each output's early arrival is in timing groups of its own, which a reader must keep apart from the late one (see Views).
     - OpenSTA keeps them; a reader that keeps one group of a pin pair reads the late table for both sides, so the early arrival comes up to 0.70 ns late at fast and 1.60 ns at slow at the partition's edge rows, and about 0.1 ns and 0.29 ns at ``west_ready`` (``timing_model_7``, ``timing_model_8``)
   * - A drain in which one partition holds most of the weakest crossings is slow, since the merge then takes one crossing per heap slot of that partition, and ``west_ready`` stays low meanwhile.
     - up to 12,444 cycles by the bound at 4 tile rows; 8,106 in the bench's ``heavy`` run and 5,695 in its uneven segment (``bench_2``), against 3,174 for balanced heaps
   * - The partition alone breaks the kit's TopMetal2 density minimum, since the top owns TopMetal2 over it (see Fill).
     - TopMetal2 0.00% in the partition alone, 35.32% at the top with the partitions inside (``density_5``, ``density_6``)
