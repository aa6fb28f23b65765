Density before fill
===================

The block carries no metal, Activ or GatPoly fill, and ``signoff``'s DRC leaves density out, so the kit's density deck was run on its own on release 1.1's GDS of each level, built by ``make_signoff_10``.
The runs are ``density_1`` (``tkx_part``) and ``density_2`` (``tkx_top``, with the partitions and SRAMs merged).
Each is one command of the kit's runner, with no deck copied or changed:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/<level>/6_final.gds \
     --topcell=<level> --run_dir=<folder> --density_only --density_thr=4     (6 for the top)

The partition took 161 s and the top 3,326 s, nearly all of it in the local window rules, which ran on one core.
The lines of the runner's log are in ``density/part_excerpt.txt`` and ``density/top_excerpt.txt``.

.. list-table:: Global density, no fill (%)
   :header-rows: 1

   * - layer
     - kit minimum
     - kit maximum
     - ``tkx_part``
     - ``tkx_top``
   * - Activ
     - 35
     - 55
     - 30.66
     - 27.32
   * - GatPoly
     - 15
     -
     - 18.84
     - 17.28
   * - Metal1
     - 35
     - 60
     - 25.77
     - 22.73
   * - Metal2
     - 35
     - 60
     - 13.76
     - 12.06
   * - Metal3
     - 35
     - 60
     - 19.49
     - 16.86
   * - Metal4
     - 35
     - 60
     - 11.41
     - 9.82
   * - Metal5
     - 35
     - 60
     - 15.31
     - 12.83
   * - TopMetal1
     - 25
     - 70
     - 5.83
     - 5.23
   * - TopMetal2
     - 25
     - 70
     - 0.00
     - 5.77

Both runs fail, on the minimum densities only.
At the top the deck flagged the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (AFil.g, M1.j to M5.j, TM1.c, TM2.c), and the minimum coverage of 25% in 800 x 800 um windows: Metal2 to Metal5 in 53 or 54 windows each, that is nearly all, Metal1 in 40 and Activ in 3 (M1Fil.h to M5Fil.h, AFil.g2).
The partition broke the same global rules; no window rule was flagged there, although its height (514 um) is less than the window's, and this was not looked into further.
No maximum density, window maximum or slit rule (Slt.i, metal plates over 35 x 35 um) was broken at either level, and GatPoly meets its minimum.

Fill is left to the chip, as the integration notes say (Fill): every layer from Activ to TopMetal2 but GatPoly needs it, Metal2 to Metal5 by a factor of two to nearly four, and the fill adds capacitance that the block's sign-off timing does not hold.
No fill was tried here, since fill in the partition would change its GDS, which release 1.1 keeps as release 1.0's.
