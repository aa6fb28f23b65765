Release 1.2
===========

Release 1.2 of Delaine-TKX is commit 9388c7a.
Its sign-off run is ``make_signoff_12``: ``make signoff`` from a clean checkout of that commit (``make_signoff.rst``).
It corrects the timing views that release 1.1 handed over, which were right on one side of each corner only, and signs the top off through the corrected views.
No RTL changed.
The partition's layout is release 1.1's: its database, DEF, netlists, GDS, extraction, LEF, SDC views and insertion files have release 1.1's SHA-256, and only its three Liberty views differ.

Sign-off
--------

``make_signoff_12`` ran from 17:53 to 19:31 UTC on a fresh clone with an empty build folder, and ended with every step passing:

.. code-block:: text

   eco: before, setup 0.132 ns (tns 0.000 ns, 0 endpoints failing), hold 0.087 ns (tns 0.000 ns, 0 failing)      (tkx_part)
   eco: before, setup 0.476 ns (tns 0.000 ns, 0 endpoints failing), hold 0.084 ns (tns 0.000 ns, 0 failing)      (tkx_top)
   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen
   check_timing_model: PASS 3592 comparisons                                                                     (tkx_top)
   check_timing_model: PASS 4020 comparisons                                                                     (tkx_part)
   FLAT TIMING PASS
   signoff_checks: 24 passed, 0 failed

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - Each output of both levels' Liberty views has three timing groups for each related pin: the longest path's rise and fall tables, then the shortest path's rise table and its fall table. Every group is timed on the extracted layout at nine port loads, at both sides of the view's corner. The partition's clock arcs are now timed again as the top's were.
     - ``write_timing_model`` writes one table an arc, from the longest path, so the partition's fast view gave the edge rows' earliest arrival up to 0.70 ns late and hid that much hold at a neighbour's row inputs; the slow views did the same for hold at slow, and the top's fast view gave ``west_ready`` 105 ps early for setup. OpenSTA drops a second group of one pin pair, type and set of edges, so the early tables are split by edge.
     - ``timing_model/README.rst`` (``timing_model_5``, ``timing_model_7``, ``timing_model_8``)
   * - The top is built again from synthesis on the partition's new views (``top_final_21``).
     - The top's flow reads the partition's views. Its setup is +0.476 ns before the ECO and at sign-off (+0.480 ns in release 1.1), and its hold +0.083 ns (+0.071 ns).
     - ``top_route.rst``
   * - ``scripts/check_timing_model.sh`` compares setup, hold and the longest and shortest path to each output at both corners, and plants a second fault, an early table given the late values, that must be caught alone. Its level settings are one table.
     - The check compared one side of each corner only, so it passed views that were wrong on the other.
     - ``timing_model/README.rst``
   * - The project's mutant bar reads: every survivor is caught by a test, or proved to change no output by a proof that runs in CI with a fault mode. The partition's controls 93 and 103 have such proofs (``scripts/run_control_mutant_proof.sh``), and the pending row on the top's control score is gone.
     - Release 1.1 asked for scores at or above release 1.0's, which the top's proved survivor could not meet.
     - ``bench.rst``
   * - ``scripts/row_input_hold.sh`` tables hold at the partitions' row inputs through the views and flat. ``scripts/trial_part_model_retime.sh`` is removed.
     - The first shows what the views change at the top; the second was the trial of a step that the flow now takes.
     - ``timing_model/README.rst`` (``timing_model_9``)

Contents
--------

* The RTL, constraints, flow scripts, sign-off configurations with the locked limits, benches and own checks of the repository at 9388c7a.
* The committed views in ``views/``: the partition's, with new Liberty views and every other file as in release 1.1, and the top's, from ``top_final_21``.
* The larger views, not committed, which ``make views`` or ``make signoff`` rebuild under ``build/``. The flow is deterministic at eight threads, so a rebuild with the same tools gives every file below to the byte.

Checksums
---------

SHA-256 of the views of ``make_signoff_12`` (``build/views.sha256``, paths under ``build/``).
The build of ``top_final_21`` that preceded it gave the same sums for every file of the top, GDS and SPEF included, and the committed text views equal the built ones, as the ``rebuilt`` check of each level holds.

.. code-block:: text

   4d6d826621c49d5bbf1b73d5645a27306d19b3631dd499ba8ab7b7bacdff0b92  tkx_part/6_final.odb
   281fbbd8d071606faf17db0490333f4338692b2c6af263e08a0a443b17e1083f  tkx_part/6_final.gds
   e0af0a6977ebd5e8fdbf0ea3ce868f552f04d2e5110abb179505a374ea04facb  tkx_part/6_final.def
   6250526285b3a05c837df97388ae8ee0e8082eeda8593e01a0c3c6948a5e26fb  tkx_part/6_final.v
   f805f0a7af032e86d4771efb70f46c0ffb9e2ec892d598eed109a116c77254bf  tkx_part/6_final_pg.v
   f759efabb557b5d3518b941606edd80ac849be584e495ce383fe4ae4e941b318  tkx_part/6_final_slow.spef
   87e9093ddb42604a403e4997605ca3248d7a9ee657d2969437ece526c2024ba7  tkx_part/6_final_fast.spef
   cfc0682b28ec37ead7601718ac4b02ad86fe30212871c9ae28f85d2692cd682d  tkx_top/6_final.odb
   83b31ed75c92e33c87ea11b210e5c8d2a334ceb3a5c993472253724b919301c7  tkx_top/6_final.gds
   93f0218ea415e06edc03b080ac560e9588bc6d1c81e2bb057289db72d91ccab1  tkx_top/6_final.def
   f6f0f51d2535ae89fb3124a45a0db784a12fd175eacac1f876ccec74f617118e  tkx_top/6_final.v
   88662bd17c2afd7c3df31fd8a0b1b328dab77fc36da6afdc556e5f06b7fd4c14  tkx_top/6_final_pg.v
   40df08ad2deef57981539b508db68e8d9ef49a9d0d82d39c593fad68bb8512cf  tkx_top/6_final_slow.spef
   8ed8e4f850204d0d0fd2ffa74e4fc9c4e803efcd2d223c7ed7ac314765a5c639  tkx_top/6_final_fast.spef

   a0924473a254c982182216e95e31398fb8c2e59d9b3b0a9bd8d64951e320e506  tkx_part/abstract/tkx_part.func.sdc
   d0653676e22a6559998fbc2b62c9c7cf52067ff94a41c304038b1ed2e7d320f0  tkx_part/abstract/tkx_part.lef
   0c6f3e31062ccff945a63e6f30de0d69e3180b8fa575aeeeadf30a4e1c4a0130  tkx_part/abstract/tkx_part.shift.sdc
   04c7c381393ba57c7a4f7dfec3f2917b45ab033fdd541ab9c2af8724cd3b068f  tkx_part/abstract/tkx_part_fast.lib
   94f86a27d31447904d8afa9463d06d5ef408dd715c5e861283155d923d3927e5  tkx_part/abstract/tkx_part_fast_insertion.tcl
   a59f615418edacefcf89fcbc7c156b97fea6c67349e876e4265f5ccc405d5386  tkx_part/abstract/tkx_part_slow.lib
   6933b352b3385f1e51613cd6f37d5b6ebec1b83f1d1afe88e3daa490442d14fd  tkx_part/abstract/tkx_part_slow_insertion.tcl
   c35d80a0cb8519dd9e670078f8204fe1239fa0fe43b662e24ed9b8f84e439b37  tkx_part/abstract/tkx_part_typ.lib
   83dca56c47007a48f0e6884095916882cab3a16012621a300794e09ecb2e22a1  tkx_part/abstract/tkx_part_typ_insertion.tcl
   ce84ca3ea05596675bd1a5acfd038d239ef67b587300177c71afd5a8b1dfabf6  tkx_top/abstract/tkx_top.func.sdc
   58e4775b406e141f56fcb87caad29446d4a25a55a333c82a278d6f7506b96507  tkx_top/abstract/tkx_top.lef
   073fe76a95b41518908d40e649bf32338847e45e840b19935f7da2335c56e390  tkx_top/abstract/tkx_top.shift.sdc
   0ea61f97b476c58776c9b4df349699c60fea2573f80a94c6babc91c2ebe61ab6  tkx_top/abstract/tkx_top_fast.lib
   a40d45badb04f5f095f3675dfef56e4b622b0286083294bf9e50d0c603b2415a  tkx_top/abstract/tkx_top_fast_insertion.tcl
   850016a0db7005d0db98b8000af8b8a597b28ed2d12dea049d3e33a1d9082766  tkx_top/abstract/tkx_top_slow.lib
   5494ed0847b80c91a9bf7f5f37450785cb1c67465ce2465a475c43b6a3551833  tkx_top/abstract/tkx_top_slow_insertion.tcl
   4d4c29cf56193b6d840d4f9a1b8fbdbcca36bfc48abbfb6bfd0240c0513ef38c  tkx_top/abstract/tkx_top_typ.lib
   0eebb9447c366f4c23c69c22b38aa5c0518b5b7c9d3cca751d7e380a7e895af3  tkx_top/abstract/tkx_top_typ_insertion.tcl

The partition's views against release 1.1's, by ``sha256sum -c`` on the sums of ``release_1.1.rst`` in ``make_signoff_12``'s build folder:

.. code-block:: text

   tkx_part/6_final.odb: OK
   tkx_part/6_final.gds: OK
   tkx_part/6_final.def: OK
   tkx_part/6_final.v: OK
   tkx_part/6_final_pg.v: OK
   tkx_part/6_final_slow.spef: OK
   tkx_part/6_final_fast.spef: OK
   tkx_part/abstract/tkx_part.func.sdc: OK
   tkx_part/abstract/tkx_part.lef: OK
   tkx_part/abstract/tkx_part.shift.sdc: OK
   tkx_part/abstract/tkx_part_fast.lib: FAILED
   tkx_part/abstract/tkx_part_fast_insertion.tcl: OK
   tkx_part/abstract/tkx_part_slow.lib: FAILED
   tkx_part/abstract/tkx_part_slow_insertion.tcl: OK
   tkx_part/abstract/tkx_part_typ.lib: FAILED
   tkx_part/abstract/tkx_part_typ_insertion.tcl: OK
   sha256sum: WARNING: 3 computed checksums did NOT match

The three files that differ are the Liberty views, which this release changes on purpose; every other view of the partition, its layout included, has release 1.1's bytes.
