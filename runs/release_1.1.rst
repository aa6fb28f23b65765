Release 1.1
===========

Release 1.1 of Delaine-TKX is commit a6259e0.
Its sign-off run is ``make_signoff_10``: ``make signoff`` from a clean checkout of that commit (``make_signoff.rst``).
Commit 5f4b3b0 was first named release 1.1 (``make_signoff_9``), but the top's timing-model check failed there on one figure, so it is withdrawn.
The two commits give the same layouts, netlists, SPEF and GDS at both levels; only the top's three Liberty models differ, and a6259e0's pass the check with every figure within 0.27 ps.
The partition is release 1.0's: its RTL, netlists, database, DEF and committed views are equal to release 1.0's to the byte, and its GDS has the same shapes.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - The merge gives equal heads to the fullest head buffer, and to the lower partition among those, instead of to the lower partition alone.
     - Drains whose heaps held empty entries took 11,500 to 12,300 cycles, against 3,174 for balanced heaps, and ``west_ready`` is low for the whole drain. They now take 3,086 to 3,725 cycles. The readout buffers' words are unchanged, since equal heads are empty or equal crossings.
     - ``bench.rst`` (``bench_2``), specification (Drain time)
   * - The specification bounds every drain at :math:`108 + 6 (\max_k e_k + \sum_k n_k)` cycles, and the bench asserts it on every drain, with an empty, two sparse and an uneven segment, and DR-03's backlog phases.
     - The drain time was not bounded, and DR-03's hold had never been shown.
     - ``bench.rst``
   * - ``SEGMENTS`` and ``DRAIN_CYCLES`` take their values one cycle after the merge ends.
     - ``u_registers`` registers the segment end, the drain and the merge's end before counting them.
     - ``interface.rst``
   * - The core registers' counters carry into their upper 16 bits a cycle late, with the waiting carry added back into every count, and sit with their snapshot copies in a region east of the readout buffers. The event registers lose their 0.6 ns of useful skew.
     - The routed top missed setup before its ECO on these counters' 32-bit carry chains, which ran 1.5 mm along the north strip behind delay cells. It now meets setup by +0.480 ns before the ECO (``top_final_20``).
     - ``top_route.rst`` (``top_final_16`` to ``top_final_20``)
   * - The ECO splits an overloaded clock net of the top into groups of the fanout limit, looks its loads up one name at a time, places a slew-mend buffer at the pin and stops on a driver's own pin.
     - The snapshot clock's root drove 32 leaf buffers, and the old split found none of them. The slew mend's buffer branch was first run in a trial and had two faults.
     - ``top_route.rst``, ``eco_slew_trial.rst``
   * - The top's ``hclk`` scan chain keeps the fabric reset synchronizer's first stage off its end.
     - The new placement ended the chain there, and ``signoff``'s ``crossings`` failed the top in ``make_signoff_8``.
     - ``make_signoff.rst``, ``top_route.rst`` (``top_final_20``)
   * - The top's timing models time every clock-to-output arc on the extracted layout, at the pin's capacitance plus nine port loads, in place of ``write_timing_model``'s lumped tables.
     - The lumped tables leave out the output wire's resistance times the port load, which put ``ahb_hrdata[3]`` 2.00 ps early at 20 fF, against the check's 2 ps.
     - ``timing_model/README.rst`` (``timing_model_4``)
   * - The GDS is written with zero time stamps and every SPEF with a fixed date.
     - Release 1.0's GDS and SPEF sums could not be reproduced.
     - ``reproducible_views.rst``

Contents
--------

* The RTL, constraints, flow scripts, sign-off configurations with the locked limits, benches and own checks of the repository at a6259e0.
* The committed views in ``views/``: the partition's, unchanged since release 1.0, and the top's, rebuilt from ``top_final_20``.
* The larger views, not committed, which ``make views`` or ``make signoff`` rebuild under ``build/``. The flow is deterministic at eight threads, and since this release the GDS and SPEF carry no write time, so a rebuild with the same tools gives every file below to the byte.

Checksums
---------

SHA-256 of the views of ``make_signoff_10`` (``build/views.sha256``, paths under ``build/``).
``make_signoff_9`` and the build of ``top_final_20`` that preceded it gave the same sums for every file, GDS and SPEF included, but the top's three Liberty models, as ``make_signoff_8`` and the build of ``top_final_19`` did for theirs.
The partition's odb, DEF, netlists and views equal release 1.0's (``release_1.0.rst``), and its GDS and SPEF differ from release 1.0's only in their time fields and the GDS's record order (``reproducible_views.rst``).
The text views are the committed ones, which the ``rebuilt`` check of each level holds equal.

.. code-block:: text

   4d6d826621c49d5bbf1b73d5645a27306d19b3631dd499ba8ab7b7bacdff0b92  tkx_part/6_final.odb
   281fbbd8d071606faf17db0490333f4338692b2c6af263e08a0a443b17e1083f  tkx_part/6_final.gds
   e0af0a6977ebd5e8fdbf0ea3ce868f552f04d2e5110abb179505a374ea04facb  tkx_part/6_final.def
   6250526285b3a05c837df97388ae8ee0e8082eeda8593e01a0c3c6948a5e26fb  tkx_part/6_final.v
   f805f0a7af032e86d4771efb70f46c0ffb9e2ec892d598eed109a116c77254bf  tkx_part/6_final_pg.v
   f759efabb557b5d3518b941606edd80ac849be584e495ce383fe4ae4e941b318  tkx_part/6_final_slow.spef
   87e9093ddb42604a403e4997605ca3248d7a9ee657d2969437ece526c2024ba7  tkx_part/6_final_fast.spef
   5ad010eb2eaf4e6298b5eba899997fa93b291dc3ab09b91a7ba0cfc2840801e7  tkx_top/6_final.odb
   2e3e65d9a8fa01c47e4840aadf34e8794d6193c83deceb9e55f9c9a2a9011c9d  tkx_top/6_final.gds
   030b785fdb8b4b3e43ae3a5c39385b7eff66ee9466c42c888c6b70470a098d34  tkx_top/6_final.def
   993844628cdcb6b0fb56dfa72dce7e309e07eb2227543bd5745c3219e0c06d46  tkx_top/6_final.v
   1fbbe48a72d14aaef263a2ae0ddb87bbe4ec6f7ed53f9c29979cb382ce5e793c  tkx_top/6_final_pg.v
   8ba4e4aeec1f8752b0d0181822c755a31fbd13db300e535a2b01597306f6a7f3  tkx_top/6_final_slow.spef
   a9e309af715e7645250fd1038833e37f8d1daf0fe3c4b9aa9042b839797192b0  tkx_top/6_final_fast.spef

   a0924473a254c982182216e95e31398fb8c2e59d9b3b0a9bd8d64951e320e506  tkx_part/abstract/tkx_part.func.sdc
   d0653676e22a6559998fbc2b62c9c7cf52067ff94a41c304038b1ed2e7d320f0  tkx_part/abstract/tkx_part.lef
   0c6f3e31062ccff945a63e6f30de0d69e3180b8fa575aeeeadf30a4e1c4a0130  tkx_part/abstract/tkx_part.shift.sdc
   d4ce50c75dda5d7dcee6a797c2d8834b1d9a19c63ff207f9cf79dfb8f80d1320  tkx_part/abstract/tkx_part_fast.lib
   94f86a27d31447904d8afa9463d06d5ef408dd715c5e861283155d923d3927e5  tkx_part/abstract/tkx_part_fast_insertion.tcl
   9513a602d84446347416510101278516da2a213ef2b73d85c2f83a847783cd0a  tkx_part/abstract/tkx_part_slow.lib
   6933b352b3385f1e51613cd6f37d5b6ebec1b83f1d1afe88e3daa490442d14fd  tkx_part/abstract/tkx_part_slow_insertion.tcl
   36d39822b65cc7c27bbb0510a0ea14461cf17527ab84d7fdb0509e17f9851813  tkx_part/abstract/tkx_part_typ.lib
   83dca56c47007a48f0e6884095916882cab3a16012621a300794e09ecb2e22a1  tkx_part/abstract/tkx_part_typ_insertion.tcl
   7312f1e6605e786a535dec3b97643c2103790b3a7b7c81b14b6431cf5edb8f6e  tkx_top/abstract/tkx_top.func.sdc
   36f2652bc3b6e8b7bc7e49a6d8794cd256b46acb1ea6559526ef584da31211d9  tkx_top/abstract/tkx_top.lef
   3d48adb71879c0ba5154394d1f38a1b3cbc1ca0d1e07954bc66d49232c2e7a17  tkx_top/abstract/tkx_top.shift.sdc
   fd9e318dec9834390142c145d00134efd45d5e21b8254e9c2c03b3835a39756d  tkx_top/abstract/tkx_top_fast.lib
   f71b3a00b00a31a6972652b4eac74e24c70182457c3de283d9673d1a0cfb4326  tkx_top/abstract/tkx_top_fast_insertion.tcl
   bccf7d5eaf730e8a606d4baeaa62be4b3a76bd0fc9acf50edaa31f5676a6f06e  tkx_top/abstract/tkx_top_slow.lib
   5f7433c6301d00b517ac3e181f6d425ad697cf22f73c6a7893a60eb5cb78a012  tkx_top/abstract/tkx_top_slow_insertion.tcl
   3f9e758c52c47dbf1cf47d3d655d2c071499c609d064ea1cdcdcdad79b5b8742  tkx_top/abstract/tkx_top_typ.lib
   0eebb9447c366f4c23c69c22b38aa5c0518b5b7c9d3cca751d7e380a7e895af3  tkx_top/abstract/tkx_top_typ_insertion.tcl
