Top-level bench
===============

``bench_1`` is ``bash scripts/run_bench.sh`` (``make bench``) on commit 03211b9, with the RTL of the freeze unchanged.
All 12 runs pass.
The command takes 27 to 31 s of wall time, of which the build is about 20 s.
The runs take 8 to 11 s together, depending on the machine's load, against about 9 s for the bench before these changes; the ``latency``, ``segments`` and ``resets`` runs each grew by a few tenths of a second.

Survivor latency
----------------

Every east beat is checked against the limit of 14 cycles in every run.
A beat whose column saw ``east_ready`` high from its close on is held to 14 as it stands.
A beat whose column saw ``east_ready`` low is held to 14 after the cycles with ``east_ready`` low since the close are taken off, because the backlog holds in those cycles.
Each run fails if any east beat goes unchecked, and prints its largest latency as ``FIGURE survivor_latency_peak_cycles`` and its longest drain that did not wait for a release as ``FIGURE drain_peak_cycles``.

.. list-table:: Largest latency per run, ``bench_1``
   :header-rows: 1

   * - run
     - beats, ``east_ready`` high since the close
     - largest latency
     - beats after ``east_ready`` fell
     - largest, less the low cycles
     - longest drain (cycles)
   * - ``workload``
     - 544
     - 9
     - 0
     -
     - 5,497
   * - ``random +seed=1``
     - 4
     - 9
     - 168
     - 10
     - 11,531
   * - ``random +seed=2``
     - 9
     - 9
     - 159
     - 11
     - 11,545
   * - ``latency``
     - 92
     - 12
     - 0
     -
     - 11,772
   * - ``segments``
     - 699
     - 9
     - 0
     -
     - 12,273
   * - ``burst``
     - 464
     - 9
     - 104
     - 9
     - 10,092
   * - ``malformed``
     - 14
     - 9
     - 0
     -
     - 12,261
   * - ``edges``
     - 81
     - 9
     - 0
     -
     - 11,829
   * - ``registers``
     - 45
     - 9
     - 0
     -
     - 12,100
   * - ``resets``
     - 244
     - 11
     - 0
     -
     - 12,037
   * - ``unbalanced``
     - 133
     - 12
     - 0
     -
     - 10,865
   * - ``heavy``
     - 5,120
     - 9
     - 0
     -
     - 8,106

The largest latency over every run is 12, against the limit of 14.
The ``latency`` run ends with a backlog phase: two full columns, then four one-beat closes back to back, four times over.
There the second full column waits behind the first, and its last survivor reaches the port at edge 12.
The acceptance rule refused closing beats for 238 cycles in this phase, partly because every close counts as ``TILE_ROWS`` beats until the counts are current, and partly for room, since each slot of a full column is held until its four survivors have been offered to the heap, one every six cycles.
The bench cannot tell the two causes apart from the ports.

At ``TILE_ROWS`` = 4 with ``east_ready`` high, 12 is the most that any traffic can reach, so the limit of 14 is not reached.
A column has no more survivors in a partition than it has west beats, so the east port falls behind only by what the column before owes when a short column closes it.
The deepest case is one full column behind another, which gives 5 + 4 + 4 - 1 = 12.
The phase fails if its largest latency is below 12, which checks that the rule does not hold closes longer than the specification asks.

Resets across the clocks
------------------------

The ``resets`` run asserts each reset for 100 ns, 1.5 ns after an ``hclk`` edge, in each cycle of a core write (``CONTROL.SNAPSHOT``) and of a core read (``SNAP_CYCLES``).
An undisturbed core access takes 7 ``hclk`` cycles, so the 9 positions run from its address phase to two cycles past its end.
Because ``clk`` and ``hclk`` are asynchronous, the positions fall at different points of the core's side of the handshake.

.. list-table:: Reset sweep, ``bench_1``
   :header-rows: 1

   * - reset
     - access
     - outcome
   * - ``hresetn``
     - write
     - 6 of 9 took effect, each OKAY on the bus took effect, the results and sticky bits stayed
   * - ``hresetn``
     - read
     - every OKAY returned the register's value, and the next access worked
   * - ``rst_n``
     - write
     - 4 of 9 ended with ERROR, 5 with OKAY
   * - ``rst_n``
     - read
     - 4 of 9 ended with ERROR, 5 with OKAY, 2 of which returned 0

For ``rst_n`` the bench checks the outcome in the specification (Resets).
An access that ends more than four ``hclk`` edges after ``rst_n`` falls must end with ERROR.
``IRQ_ENABLE`` and ``ID`` keep their values, and after the sweep ``STATUS``, ``SNAP_CYCLES`` and ``SEGMENTS`` read 0.

Two reads returned 0 with OKAY.
Their acknowledge was already in the fabric's synchronizer when ``rst_n`` fell, and ``rst_n`` had cleared the core's read data register before the fabric took it.
The bench accepts either the register's value or its reset value 0.
In silicon the fabric takes a word that ``rst_n`` is clearing asynchronously, so it can hold a mix of old bits and zeros.
The crossing is declared as qualified by the acknowledge, which does not cover this case.
This is open, and the RTL was not changed.

Drain at the segment end
------------------------

The ``segments`` run opens a snapshot window two columns before the end of its balanced segment and closes it after the next segment's second column, with west beats offered throughout the drain.
The window saw ``west_ready`` low with ``west_valid`` high for 3,230 cycles.
The drain took 3,174 of them (``FIGURE balanced_drain_cycles``), and ``SNAP_STALLS`` grew by 63, which the bench also counted outside the drain.
The ``workload`` run now fails if its sustained window spans a segment end.

Planted faults
--------------

Each check above was seen to fail on a patched copy of the RTL, first with ``run_bench.sh`` in a separate build folder and then as ``[[fault]]`` entries of ``signoff/tkx_top.toml``, each naming the run that it must turn from pass to fail.
``signoff run signoff/tkx_top.toml --only faults -j 3`` on commit 03211b9 caught all five, the earlier ``scan_en_gate_ignored`` included:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 166 s

.. list-table::
   :header-rows: 1

   * - patch
     - caught by
   * - ``east_beat_every_other_cycle``
     - every run; ``random +seed=1`` fails on a beat after ``east_ready`` fell (latency 19 with ``east_ready`` low for 4 of it)
   * - ``latency_rule_too_strict``
     - ``latency`` alone: the backlog reached 10, not 12
   * - ``core_reset_access_okay``
     - ``resets`` alone: an access ended with OKAY 5 ``hclk`` edges after ``rst_n``
   * - ``drain_counted_as_stall``
     - ``segments`` (``SNAP_STALLS`` grew by 3,236 across the segment end), both ``random`` runs and ``heavy``

A patch that lets the backlog count fall while ``east_ready`` is low was caught by no run.
The likely reason, not traced, is that at ``TILE_ROWS`` = 4 the three survivor slots of each partition bound the backlog, so no beat passes 14 even then.
The rule's hold on F while ``east_ready`` is low (DR-03) is therefore not shown by any run.

Function checks
---------------

``signoff run signoff/tkx_part.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/part.function`` and the same for ``signoff/tkx_top.toml`` were run on commit d157b78, whose bench is that of 03211b9.
Both end in ``SIGNOFF PARTIAL`` with every chosen check passing, in 399 s and 549 s.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 397 s
   SIGNOFF PARTIAL tkx_part (not signed off): 5 passed; not run: gatesim, size, ...
   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 548 s
   SIGNOFF PARTIAL tkx_top (not signed off): 5 passed; not run: gatesim, size, ...

Coverage is 99.4% of lines and branches at the partition and 99.5% and 99.4% at the top.
Mutants caught are 27 of 30 and 14 of 20 at the partition, the second exactly at its bar, and 29 of 30 and 20 of 20 at the top.
Over every run, ``bench_max_survivor_latency_cycles`` is 9 and ``bench_max_survivor_latency_peak_cycles`` is 12, and ``bench_max_drain_peak_cycles`` is 12,273.

Gate-level runs
---------------

``signoff run signoff/tkx_top.toml --only gatesim -j 3`` and the same for ``signoff/tkx_part.toml`` ran this bench, at commit ed8c759, on ``make_signoff_5``'s final netlists, whose RTL is the same:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 251 s
   SIGNOFF PARTIAL tkx_top (not signed off): 1 passed; ...
   PASS  gatesim      24 of 24 items passed, 472 s
   SIGNOFF PARTIAL tkx_part (not signed off): 1 passed; ...
