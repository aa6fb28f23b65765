Release 1.3
===========

Release 1.3 of Delaine-TKX is commit 847ce09, and it is not yet signed off at the top.
Its sign-off run is ``make_signoff_13``: ``make signoff`` from a clean checkout of that commit (``make_signoff.rst``).
It fills the block at both levels, judges the kit's density rules in sign-off, signs the timing off with the fill's capacitance as a bound, and completes the Liberty views for a chip's tools.
No RTL changed.
The commit message of 847ce09 calls the rebuilt partition ``part_final_10``; the run records name it ``part_final_11``, since ``part_final_10`` is release 1.0's partition.

Sign-off
--------

``make_signoff_13`` ran from 23:51 UTC on a fresh clone with an empty build folder and built both levels bit for bit as ``part_final_11`` and ``top_final_22``.
The partition's release run passed; the top's had passed 28 checks when the session ended, with its ``drc`` in the kit's density deck:

.. code-block:: text

   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels
   PASS  lvs          11 of 11 items passed, 909 s                  (tkx_top)
         note: black boxes, not checked inside: tkx_part (passed in .../signoff/tkx_part/report.json)
   PASS  mutants      2 of 2 items passed, 1187 s                   (tkx_top)
   FILL TIMING PASS: every slack with fill met; fill adds at least 1.0% to each level's total net capacitance
   check_view_supply: tkx_part PASS area, supplies, leakage and sta read at slow typ fast
   check_view_supply: tkx_top PASS area, supplies, leakage and sta read at slow typ fast
   STRICT ANTENNA PASS: no violation, 0 tolerated (ratio up to 220 against 200)      (tkx_top)

Not reached: the top's ``drc`` verdict and the checks after it, ``scripts/flat_timing.sh`` and the top's current density.
The kit's density deck alone on the same top GDS (``density_6``) broke no rule.

Changes since release 1.2
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - ``flow/scripts/fill.py``, a flow stage after each level's GDS, fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1 in each partition's GDS, and those layers and TopMetal2 in the top cell, over a macro only on layers that it leaves free, and never a device layer over a cell. The stage finds the cells, SRAMs and blocks by what they draw, is deterministic and reruns when its input's content changes.
     - The block was below every global density minimum but GatPoly's, Metal2 to Metal5 by a factor of two to nearly four, and a chip's fill would have gone into a block whose timing never held it.
     - ``density.rst``
   * - The rows are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first, before detailed routing. Both levels are rerouted from the routing stage on release 1.2's placement and tree.
     - With plain fill cells in the rows, which take 94.5% of the partition, three fills of every free spot outside the cells left Activ at 31.75%, 32.95% and 33.17% in the partition and 34.45% at the top, against 35%. Decap cells hold 50% Activ, plain fill cells 24 to 30%.
     - ``density.rst`` (``fill_1`` to ``fill_3``, ``density_3``, ``density_4``)
   * - ``signoff/tkx_top.toml`` sets ``[decks] density = true``; the partition's configuration leaves density out and says why. The ``metal_density`` pending row is gone.
     - The top's density run reads the merged GDS with the partitions' fill inside. The partition alone breaks TM2.c, since the top owns TopMetal2 over it, and a partition whose drc fails is not a verified black box at the top.
     - ``density.rst``
   * - ``flow/scripts/fill_parasitics.tcl`` extracts each level with its metal fill as a grounded net, and ``scripts/fill_timing.sh`` times both levels at every corner in both modes, flat at slow and fast, and the row inputs, with and without it.
     - No extraction sees fill that lies in the GDS alone (OpenRCX drops ``dbFill``), so a bound from above stands in for it.
     - ``fill_timing.rst``
   * - The partition's ECO buffers each gate that drives an output port's buffer with more than 0.3 ns of slew (``eco_port_drive_slew``); it found bits 41 and 11.
     - With the fill bound, ``north_row_out[41]`` fell to -0.034 ns at slow through its weak last stage (``fill_timing_1``).
     - ``part_closure.rst``, ``fill_timing.rst``
   * - ``flow/scripts/view_supply.tcl`` gives each Liberty view the LEF's footprint as its area, ``pg_pin`` VDD and VSS with every signal pin's related supplies, and the layout's leakage at its corner. ``scripts/check_view_supply.sh`` holds them and fails every item on release 1.2's views.
     - The views' area was below the footprint (1,629,851 and 7,844,573 um2), and they had no supply pins and no leakage.
     - ``own_checks.rst``
   * - The top is built again from synthesis on the partition's new views (``top_final_22``).
     - The top's flow reads the partition's views.
     - ``top_route.rst``

Contents
--------

* The RTL, constraints, flow scripts, sign-off configurations with the locked limits, benches and own checks of the repository at 847ce09.
* The committed views in ``views/``, of ``part_final_11`` and ``top_final_22``.
* The larger views, not committed, which ``make views`` or ``make signoff`` rebuild under ``build/``. The flow is deterministic at eight threads, so a rebuild with the same tools gives every file below to the byte.

Checksums
---------

``make_signoff_13``'s ``build/views.sha256`` gives the large views, which are not committed:

.. code-block:: text

   a493ef9d0d53569a4268b7b2b2b9cecc712bc4160ffacfc839ca50cee31ebb2f  tkx_part/6_final.odb
   29a427c7fec56631c7fcb03d6e7fc7f928af03e85bd56b6bb3b90b0766e290ee  tkx_part/6_final.gds
   398bad81715c61ff8369f2fd15dbfb1da75b995e0b3127625bfc14446f54c7f4  tkx_part/6_final.def
   5f80fe1d3c6f3903c2cc429e87434e0653221d0e7622acb8146e225005893b00  tkx_part/6_final.v
   00fd122749577a7907418b2728afa716f9b01e03cac8986e2bf504979184a5f8  tkx_part/6_final_pg.v
   fb9e3181abbd42d661fde62cac95072ef7b6df20931ff7206d42d2705b0e6fd9  tkx_part/6_final_slow.spef
   fe92bb687efeb8a326e73ac0ccd0cbc334527e887545b3a44f450a4d65fa0035  tkx_part/6_final_fast.spef
   b95a1c7a787cd89e07187f2b226145c3b06ab284db029bdf8726fe9df52884aa  tkx_top/6_final.odb
   a8cb9dbc4aa12368f96241dc23f03c679d9bf91f768af1f56733d49a0e8fc320  tkx_top/6_final.gds
   789e764785928d7006e1af3e9dd4f28bf270470f06a44cb7d4d58f25037f9b29  tkx_top/6_final.def
   fe91ec4d6310f4fea2b35463f583730191547abd241a223818aba1079372d1a0  tkx_top/6_final.v
   e8103f9b15abb61bf4145d3f94e48a7267a0d1c892ec42ef0182defccf74b8a2  tkx_top/6_final_pg.v
   339bd7722d0d0e8ac8b511d7420f40a23d2a289013e6af13b9f4af1ed9b24b10  tkx_top/6_final_slow.spef
   f206030a1b68e4efb0e65d0436f62664185560bd9656b728440157d765bb7526  tkx_top/6_final_fast.spef

The committed views in ``views/`` equal the built ones under ``build/<level>/abstract``, which ``signoff``'s ``rebuilt`` check holds at both levels.
Every file above also equals, to the byte, the file of the working build in which ``part_final_11`` and ``top_final_22`` were made.
