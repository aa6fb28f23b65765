make signoff
============

``make signoff`` (``scripts/signoff_checks.sh``) builds both levels, runs ``signoff run`` on the partition and then the top with every check, and runs every own check with its planted fault.
Each run below was started as CI starts its runs: a fresh clone of the commit, ``build/`` a link to an empty folder outside it, ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and ``THREADS=8``.
The flow's stages run at eight threads in every case.

make_signoff_1: commit cda53da, from a clean checkout
-----------------------------------------------------

The flow of the runs of record ``part_final_7`` and ``top_final_8``, with the earlier script, which runs everything one after another.
Both levels came out bit for bit the same as the layouts of record: ``6_final.odb`` of the partition (``a65fd5d2...``) and of the top (``1b860676...``) have the same SHA-256 as those built by hand, and so do the partition's tree database and Liberty views; only the GDS files differ, in their time stamps.
Stage times, in seconds: partition synthesis 48, placement 196, tree 310, route 827, final 91; top synthesis 27, placement 89, tree 229, route 856, ECO 326, final 63.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8362 s
   SIGNOFF PASS tkx_part: 30 passed; not applicable: frozen, rebuilt, levels, goals

The partition's run took longer than ``part_signoff_8`` since it ran at a lower priority beside the runs below.
The whole make run ended with the two own-check misses that this layout was known to have, and every other check passing:

.. code-block:: text

   pass  build-part (1550 s)
   pass  build-top (1614 s)
   pass  signoff-tkx_part (8372 s)
   pass  signoff-tkx_top (3892 s)
   FAIL  part-floorplan-targets (5 s)
   pass  flat-timing (354 s)
   pass  top-current-density (17 s)
   pass  part-strict-antenna (800 s)
   FAIL  top-strict-antenna (1502 s)
   signoff_checks: 18 passed, 2 failed

``SIGNOFF PASS tkx_top: 32 passed; not applicable: frozen, rebuilt`` with ``drc`` in 3,857 s; flat timing read +0.024 ns setup and +0.088 ns hold, as on the layouts of record.
The two misses are the partition's utilization (52.8%) and the top's 78 strict antenna items, which ``part_final_8`` removes.

make_signoff_2: commit 5bb129f, from a clean checkout, stopped
--------------------------------------------------------------

The partition with one row of core margin, a growth allowance of 1.44 and a diode beside each input port's gate (``runs/part_closure.rst``, ``part_final_8``).
Its tree stage left ``u_tile_store/tile_valid[2]`` at -0.478 ns behind two hold delay cells, which no stage after it repairs, so the run was stopped during the top's routing and the partition's signoff run.
Its partition stages up to routing (synthesis 49 s, placement 233 s, tree 526 s, route 1,005 s) are the ones that the next run kept.

make_signoff_3: commit 387fab9
------------------------------

A fresh clone of commit 387fab9, on a copy of the build folder of ``make_signoff_2``.
Every stage hashes the content of its inputs, and the partition's stages up to routing have the same inputs in both commits, so make kept them.
``make part-final part-abstract`` in the same clone, in the same environment but for ``env -i``, then ran the partition's ECO, final stage, GDS and views again, and ``make signoff`` found the partition up to date and built every stage of the top.
A first start on commit 2450f6e was stopped when its partition run (``part_signoff_10``) failed ``clocks`` on one register's clock slew (``runs/part_closure.rst``).
This is therefore not a run from a clean checkout: it rests on the clean-checkout build of ``make_signoff_2`` up to the partition's routing.

It ran each check as follows:

.. code-block:: text

   signoff_checks: pass  signoff-tkx_part (8512 s)
   PASS  drc          3 of 3 items passed, 8499 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tkx_part: 30 passed; not applicable: frozen, rebuilt, levels, goals
   check_floorplan: pass utilization 52.4%
   scan shift: all 4 chains passed
   scan shift: all 18 chains passed
   scan shift: fault on chain 16 caught by the bench and the trace, other chains pass
   STRICT ANTENNA PASS: no violation, 0 tolerated (ratio up to 220 against 200)
   CURRENT DENSITY PASS
   CURRENT DENSITY FAULTS: 2 of 2 caught

The partition's run is ``part_signoff_11``, the partition's run of record; ``signoff run signoff/tkx_part.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` on the same layout then wrote its figures to ``runs/signoff.csv``.
The top's run in it (``top_signoff_9``) failed ``electrical`` on the hclk tree's root (``runs/top_route.rst``), and the make run was stopped there, before its top strict antenna, flat timing and top current density checks.
The top's ECO, final stage and GDS were then built again with ``make top-final`` at commit bcd00c7 (``top_final_10``), and the top's checks ran by hand in the same clone and environment: ``signoff run signoff/tkx_top.toml -j 8`` (``top_signoff_10``), the outline and scan shift checks, the strict antenna deck, flat timing and current density.
So no single ``make signoff`` has run end to end on the final commit; its parts have, on the same scripts.

make_signoff_4: commit ddb6c7d, from a clean checkout, and the top again at 84326e5
-----------------------------------------------------------------------------------

A fresh clone of commit ddb6c7d, started as above, built both levels from the sources: partition synthesis 39 s, placement 213, tree 522, route 881, ECO 282, final 86, the three views about 26 each; top synthesis 30, placement 152, tree 243, route 601, then its ECO and final stage.
The partition's routed database is the same to the byte as ``part_final_8``'s, and its ECO made the same edits with the legalization now locked (``part_final_9``, ``runs/part_closure.rst``).
Its signoff run ``part_signoff_12`` started in the background and ended in ``SIGNOFF PASS``, and the partition's own checks in the same run passed: floorplan targets (52.4%), scan shift through 4 chains, the strict antenna deck (no item) and the four-state reset simulation passed, and the planted faults of the strict antenna, reset and current density checks were caught; its top outline and scan shift checks ran on ``top_final_11`` and ran again on ``top_final_12``.

The top of that run (``top_final_11``) read -0.148 ns at its final stage, since the ECO's single round of mends left misses (``runs/top_route.rst``), so it could not pass.
The make run was stopped there, by its own process, before its top signoff run started; the partition's signoff run went on.
Commit 84326e5 changes only the ECO (``flow/scripts/eco_mend.tcl``, ``flow/tkx_top/eco.tcl``).
In the same clone, pulled to 84326e5, ``make top-final`` in the same environment reran the partition's ECO, whose ``eco.odb`` came out the same (SHA-256 ``1c4a4826...``) so that its final stage, GDS and views were kept, and the top's ECO, final stage and GDS (``top_final_12``).
The rest of ``scripts/signoff_checks.sh`` then ran by hand in the same clone and environment, in the same order and with the same commands: the top's outline and scan shift checks and their planted faults, and after ``part_signoff_12`` the top's figures by ``signoff run signoff/tkx_top.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` (the top's power takes the partitions' from their signoff report, so it waits for it: 102.0 mW with it, 22.2 mW without), the top's whole signoff run, the partition's current density, the top's strict antenna deck, flat timing with its planted fault, and the top's current density.
So this too is not one unbroken ``make signoff`` on the final commit: the partition comes from a clean checkout of ddb6c7d, whose partition is the same at 84326e5, and the top from ``make top-final`` at 84326e5 on that build.
