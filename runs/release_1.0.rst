Release 1.0
===========

Release 1.0 of Delaine-TKX is commit bdede7a.
Its sign-off run is ``make_signoff_7``: ``make signoff`` from a clean checkout of that commit (``make_signoff.rst``).
The commits after it change documents and records, and one, de538d9, tidies ``flow/scripts/model_arcs.tcl`` and moves two procedures shared by ``scripts/flat_timing.tcl`` and ``scripts/check_timing_model.tcl`` into ``scripts/sta_capture.tcl``.
On ``make_signoff_7``'s build that commit changed no output: ``make views`` wrote both levels' views equal to ``views/`` to the byte, the timing-model check wrote the same report, flat timing printed the same lines, and both checks still caught their faults.
``make signoff`` was not run again on it.

Contents
--------

* The RTL, constraints, flow scripts, sign-off configurations with the locked limits, benches and own checks of the repository at bdede7a.
* The committed views in ``views/``: both levels' LEF abstracts, Liberty models at slow, typical and fast, mean clock insertions, and the SDC of ``func`` and ``shift``.
* The memory release script ``scripts/release_platform.sh``, which withdraws the 512x64 SRAM.
* The larger views, not committed, which ``make views`` or ``make signoff`` rebuild under ``build/``. The flow is deterministic at eight threads, and ``make_signoff_7`` rebuilt the partition of ``make_signoff_6`` and the top of ``views_2`` to the byte.

Checksums
---------

SHA-256 of the views of ``make_signoff_7`` (``build/views.sha256``, paths under ``build/``).
The text views are the committed ones, which the ``rebuilt`` check of each level found equal.

The GDS and SPEF sums belong to the one build of ``make_signoff_7``.
Both files then carried their write time, the GDS in its library and structure headers and each SPEF in its ``*DATE`` line, so no rebuild gives those bytes.
A rebuild gives the databases, DEF and netlists of both levels and the committed views to the byte, and the same GDS shapes: a ``make signoff`` of c9e62fb on another machine gave the same sums for those files, and in runs ``repro_1`` and ``repro_2`` (``reproducible_views.rst``) KLayout's ``strmcmp`` and an XOR of every layer found no difference from ``make_signoff_7``'s GDS at either level.
Since release 1.1 the flow writes the GDS with zero time stamps and the SPEF with a fixed date, so that a rebuild with the same tools gives the same bytes.

.. code-block:: text

   4d6d826621c49d5bbf1b73d5645a27306d19b3631dd499ba8ab7b7bacdff0b92  tkx_part/6_final.odb
   854069d0915a9a166d011fa73da3d154a591c487b3f47df5a02c9614f98f3367  tkx_part/6_final.gds
   e0af0a6977ebd5e8fdbf0ea3ce868f552f04d2e5110abb179505a374ea04facb  tkx_part/6_final.def
   6250526285b3a05c837df97388ae8ee0e8082eeda8593e01a0c3c6948a5e26fb  tkx_part/6_final.v
   f805f0a7af032e86d4771efb70f46c0ffb9e2ec892d598eed109a116c77254bf  tkx_part/6_final_pg.v
   2564b57ed64fe69591584b2cec89260a4c947b7dcd7e3e20b261c0e3e90db177  tkx_part/6_final_slow.spef
   8024d0e70bfe9d0259f5e4c42ac02f628bf068664f492ebeec154096700e8c63  tkx_part/6_final_fast.spef
   da7b8a86252974de48c11347cc7c37364290a6277313d633c427f4926ebcf458  tkx_top/6_final.odb
   8d51cda9b680ba2148e88e91938986b04f973cb25ce083b7cbabbaee40c841f0  tkx_top/6_final.gds
   7ca14db8c0aef94184c523345ad303d9e91adab0781787ddff1b834efdd8c59e  tkx_top/6_final.def
   548c2da911022e321afd5540ee70eb4986677661a391911fde80e77dd2b7369b  tkx_top/6_final.v
   14b83e3b67112ff636c48c3ff522e038419ee8c1ce854f546d98cc32ad0dd10a  tkx_top/6_final_pg.v
   45adcdf38e87cddb5e54c60bd90aaf5ef23bdc9b2faaf2315a56ce3637343c6c  tkx_top/6_final_slow.spef
   620b9449f4457f46cdf30a185c79805c9a7e22271e0076738759bc45d7f6672c  tkx_top/6_final_fast.spef

   a0924473a254c982182216e95e31398fb8c2e59d9b3b0a9bd8d64951e320e506  tkx_part/abstract/tkx_part.func.sdc
   d0653676e22a6559998fbc2b62c9c7cf52067ff94a41c304038b1ed2e7d320f0  tkx_part/abstract/tkx_part.lef
   0c6f3e31062ccff945a63e6f30de0d69e3180b8fa575aeeeadf30a4e1c4a0130  tkx_part/abstract/tkx_part.shift.sdc
   d4ce50c75dda5d7dcee6a797c2d8834b1d9a19c63ff207f9cf79dfb8f80d1320  tkx_part/abstract/tkx_part_fast.lib
   94f86a27d31447904d8afa9463d06d5ef408dd715c5e861283155d923d3927e5  tkx_part/abstract/tkx_part_fast_insertion.tcl
   9513a602d84446347416510101278516da2a213ef2b73d85c2f83a847783cd0a  tkx_part/abstract/tkx_part_slow.lib
   6933b352b3385f1e51613cd6f37d5b6ebec1b83f1d1afe88e3daa490442d14fd  tkx_part/abstract/tkx_part_slow_insertion.tcl
   36d39822b65cc7c27bbb0510a0ea14461cf17527ab84d7fdb0509e17f9851813  tkx_part/abstract/tkx_part_typ.lib
   83dca56c47007a48f0e6884095916882cab3a16012621a300794e09ecb2e22a1  tkx_part/abstract/tkx_part_typ_insertion.tcl
   643eda83b6878c43780b2bf6559dcab1c51c5818adbc1827dc20527f330d1e08  tkx_top/abstract/tkx_top.func.sdc
   ec85c755e87dfa9875d4df8fc0959a15dbe84436e63593055b3f9f5d5c6b38d9  tkx_top/abstract/tkx_top.lef
   abdb664559a87d8e37ec23ea389e111b483e530802bf7abc41778129d3e0825b  tkx_top/abstract/tkx_top.shift.sdc
   6eb112843dec89352343dad26d2958f966f79105f0514e5b33acb32ef20fa073  tkx_top/abstract/tkx_top_fast.lib
   462aea86d7786c46158d238e3f76e5fe4b58c2ff811415770c2fb70af468dd32  tkx_top/abstract/tkx_top_fast_insertion.tcl
   95cb3f35493c42d8cf6cd181901a73e34976bcdf3d1fe40432f7a21196bfd227  tkx_top/abstract/tkx_top_slow.lib
   0d6ab6b8d5aef868c5e7f954d62d5f3d215fdab2fe7795d7dbb037e421724381  tkx_top/abstract/tkx_top_slow_insertion.tcl
   99ccf0eecfca12d640aaa2623953d86a37616b3e053ae14f3427222cbe24b5bd  tkx_top/abstract/tkx_top_typ.lib
   c677e029ab86b19ec6c29ab0e85cf9a77e5743ad9020efb6d6251d66b33a110e  tkx_top/abstract/tkx_top_typ_insertion.tcl

Sign-off
--------

``make_signoff_7`` ran ``signoff run --release`` at both levels, with no pending list:

.. code-block:: text

   SIGNOFF PASS tkx_part: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS tkx_top: 33 passed; not applicable: frozen
   signoff_checks: 22 passed, 0 failed

The own checks passed with each planted fault caught: scan shift at both levels, outline and floorplan targets, strict antenna deck at both levels, timing models against the routed top, four-state reset, flat timing and current density (``make_signoff.rst``, ``own_checks.rst``).
Under the release bars ``signoff`` left the kit's extra DRC rules out at both levels, since each has over 10,000 cells, and ran 590 rules, against 862 without the release bars.
The partition's layout, the same as ``make_signoff_6``'s, passed all 862 in ``part_signoff_14``; and the top's layout passed all 862 in ``top_drc_full`` (``signoff run --only drc`` without the release bars, 2,157 s).
