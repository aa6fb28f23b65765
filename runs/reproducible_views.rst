Reproducible GDS and SPEF
=========================

A ``make signoff`` from a clean clone of c9e62fb on another machine gave the databases, DEF, netlists and text views of release 1.0 to the byte, but not its GDS and SPEF.
The GDS carried its write time in the library and structure headers (``BGNLIB``, ``BGNSTR``), which ORFS's ``def2stream.py`` writes with KLayout's default options, and each SPEF carried it in its ``*DATE`` line, for which ``write_spef`` has no option.
The GDS and SPEF sums of release 1.0 therefore belong to the one build of ``make_signoff_7``.

Fix
---

* ``flow/scripts/gds.sh`` streams the merged layout to ``build/<level>/klayout/<level>.gds`` as before, and ``flow/scripts/clear_gds_time.py`` then reads it and writes ``6_final.gds`` with KLayout's GDS2 time stamps off. Every ``BGNLIB`` and ``BGNSTR`` record holds zeros. The second write does not keep the record order of the first, so the GDS differs from release 1.0's in more than its time fields, but its shapes are the same (below).
* ``flow/flow.mk`` replaces the ``*DATE`` line of each SPEF that the route, ECO and final stages write with ``"11:11:11 Fri 11 11, 1111"``, the placeholder that OpenROAD's other SPEF writers use. Nothing else in the SPEF changes.
* The final stage's input hash of both levels lists ``flow/scripts/clear_gds_time.py``.

The SPEF fix is made in the make rules and not in the stage scripts, because every stage hashes its scripts and ``flow/scripts/load.tcl``.
A change there would have rerun the route and the ECO, or every stage, of both levels for a header line.

Stages that rerun
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - reruns
     - cause
   * - ``tkx_part``
     - final stage and GDS, views (eight sessions)
     - ``gds.sh`` and ``clear_gds_time.py`` in the final stage's hash, then the new GDS and SPEF in the views' hash
   * - ``tkx_top``
     - final stage and GDS, views (eight sessions)
     - the same, and the partition's new GDS in the final stage's hash

The stages from synthesis to the ECO are kept at both levels, since ``flow/flow.mk`` is not a stage input and the top reads the partition's committed views.
The route and ECO SPEFs (``route.spef``, ``eco_before_slow.spef``, ``eco_before_fast.spef``, and ``eco.spef`` where a level repairs) take the fixed date the next time those stages run.

Runs repro_1 and repro_2
------------------------

Both ran in a copy of ``make_signoff_7``'s build of both levels, with the edits above on c9e62fb:

.. code-block:: text

   env -i PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin HOME=<empty> PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
     PYTHON_EXE=/opt/eda/bin/python3 THREADS=3 make NUM_CORES=3 views

Note that ``THREADS`` does not reach the stages, since ``flow/flow.mk`` sets ``NUM_CORES`` after the ``Makefile`` exports it, so ``NUM_CORES=3`` was given on the command line and the stages ran at three threads.
``make_signoff_7`` ran them at eight.

The first run on this build stopped in the top's final stage (``cannot read file /work/R4/views/tkx_part/tkx_part_slow.lib``), because ``build/<level>/vars.tcl`` holds the absolute paths of the clone that ran synthesis.
With those paths pointed at the new clone, ``make views`` finished, and a second run from removed outputs gave the same sums.
That pair ran ``clear_gds_time.py`` without its comments, so it was run again:

* ``repro_1`` reran the final stage and GDS of both levels, because the script's hash had changed. The views were kept, since the GDS and SPEFs came out equal to the previous run's bytes.
* ``repro_2`` ran after ``final.hash``, ``abstract.hash``, ``abstract/`` and every ``6_final.*`` file of both levels were removed. Its stage times, in seconds: partition final 78, GDS 10, views 107; top final 49, GDS 14, views 71.

The partition's ECO was also run again at three threads in a scratch copy of that build (``repro_eco``, 475 s).
Its ``eco.odb`` equals ``make_signoff_7``'s (``4d6d8266...``), so make kept the final stage, and ``eco_before_slow.spef`` and ``eco_before_fast.spef`` differ from ``make_signoff_7``'s in the ``*DATE`` line alone.

SHA-256 from ``build/views.sha256`` (paths under ``build/``), the same in ``repro_1`` and ``repro_2``, with the typical SPEF added:

.. code-block:: text

   4d6d826621c49d5bbf1b73d5645a27306d19b3631dd499ba8ab7b7bacdff0b92  tkx_part/6_final.odb
   281fbbd8d071606faf17db0490333f4338692b2c6af263e08a0a443b17e1083f  tkx_part/6_final.gds
   e0af0a6977ebd5e8fdbf0ea3ce868f552f04d2e5110abb179505a374ea04facb  tkx_part/6_final.def
   6250526285b3a05c837df97388ae8ee0e8082eeda8593e01a0c3c6948a5e26fb  tkx_part/6_final.v
   f805f0a7af032e86d4771efb70f46c0ffb9e2ec892d598eed109a116c77254bf  tkx_part/6_final_pg.v
   54e705f384bffcb409cb2c0343514dc33218ffbe90301ad778cfb763a02f31ec  tkx_part/6_final.spef
   f759efabb557b5d3518b941606edd80ac849be584e495ce383fe4ae4e941b318  tkx_part/6_final_slow.spef
   87e9093ddb42604a403e4997605ca3248d7a9ee657d2969437ece526c2024ba7  tkx_part/6_final_fast.spef
   da7b8a86252974de48c11347cc7c37364290a6277313d633c427f4926ebcf458  tkx_top/6_final.odb
   45d085046afb9ecd152bfbdfd62a8277480302843f3462f64fea6aaa710ac7b7  tkx_top/6_final.gds
   7ca14db8c0aef94184c523345ad303d9e91adab0781787ddff1b834efdd8c59e  tkx_top/6_final.def
   548c2da911022e321afd5540ee70eb4986677661a391911fde80e77dd2b7369b  tkx_top/6_final.v
   14b83e3b67112ff636c48c3ff522e038419ee8c1ce854f546d98cc32ad0dd10a  tkx_top/6_final_pg.v
   f7cbc07f0492cbbb077d1478df1db9f127c4b2db5def85d4281dc7af21c31118  tkx_top/6_final.spef
   a4a7167d775b878992cfd2062c9a70d59f0b76bda593d0a7694904d8909d6a69  tkx_top/6_final_slow.spef
   0df7113bebea6b4f0bb12fb64ab79dffda680ebeb3aa67a4244fd5c06d702ffc  tkx_top/6_final_fast.spef

Against release 1.0 (first eight hex digits of each sum):

.. list-table::
   :header-rows: 1

   * - file
     - ``make_signoff_7``
     - ``repro_1``
     - ``repro_2``
   * - ``tkx_part/6_final.odb``, ``.def``, ``.v``, ``_pg.v``
     - 4d6d8266, e0af0a69, 62505262, f805f0a7
     - the same
     - the same
   * - ``tkx_part/6_final.gds``
     - 854069d0
     - 281fbbd8
     - 281fbbd8
   * - ``tkx_part/6_final_slow.spef``, ``_fast.spef``
     - 2564b57e, 8024d0e7
     - f759efab, 87e9093d
     - f759efab, 87e9093d
   * - ``tkx_top/6_final.odb``, ``.def``, ``.v``, ``_pg.v``
     - da7b8a86, 7ca14db8, 548c2da9, 14b83e3b
     - the same
     - the same
   * - ``tkx_top/6_final.gds``
     - 8d51cda9
     - 45d08504
     - 45d08504
   * - ``tkx_top/6_final_slow.spef``, ``_fast.spef``
     - 45adcdf3, 620b9449
     - a4a7167d, 0df7113b
     - a4a7167d, 0df7113b

The eighteen view files in ``build/<level>/abstract`` of both runs equal ``views/`` to the byte, and their sums are those of release 1.0.
A ``cmp`` of each GDS and SPEF of ``repro_1`` against ``repro_2`` found no difference.
Against ``make_signoff_7``'s files, a ``diff`` of each of the six SPEFs differs in the ``*DATE`` line alone, for example:

.. code-block:: text

   < *DATE "21:19:55 Friday December 25, 2026"
   > *DATE "11:11:11 Fri 11 11, 1111"

GDS shapes
----------

``strmcmp`` (KLayout 0.30.8) compared the GDS of ``repro_2`` with ``make_signoff_7``'s at each level and exited with 0, printing no difference.
An XOR with the KLayout Python module (0.30.12), from a scratch script outside the repository, took each layer of the two layouts from the top cell down as hierarchical regions. It ran on the first pair's GDS, whose sums are those of ``repro_2``:

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - cells
     - layers with XOR polygons
     - time (s)
   * - ``tkx_part``
     - 35
     - 325
     - 0
     - 36
   * - ``tkx_top``
     - 39
     - 328
     - 0
     - 116

Both comparisons were seen to fail on a spoiled copy of the partition's GDS.
With one Metal2 rail path removed from the top cell, ``strmcmp`` exited with 1 (``Paths differ for layer 8/0 in cell tkx_part``), while the XOR found nothing, because other shapes cover the rail.
With a 1 um box added outside the die as well, the XOR reported one polygon on 8/0 and exited with 1.
Note that the XOR compares area only, and texts and object counts are left to ``strmcmp``.

Not checked
-----------

``make signoff`` was not run on the change, so ``signoff`` did not read the new GDS and SPEF, and no build from a clean clone on another machine was made.
The route stage of either level and the top's ECO were not run again, so their SPEFs in that build still carry ``make_signoff_7``'s dates, and ``route.spef`` with the fixed date was not seen.
The zeroed GDS time fields are not a calendar date, and only KLayout (``strmcmp`` and the XOR) has read the new files.
