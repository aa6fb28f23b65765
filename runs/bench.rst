Top-level bench
===============

``bench_2`` is the run of record: ``bash scripts/run_bench.sh`` with the bench of this change on the working tree after c9e62fb, with the new tie rule (the merge's compare key holds ``~reserved_q[k]`` below the rank, and ``u_registers`` registers ``segment_end``, ``drain_busy`` and ``merge_done`` before its counters; uncommitted when it ran).
All 12 runs pass.
The command takes about 27 s of wall time, of which the build is about 20 s, and the runs take 8 to 10 s together.
The bench of this change adds the drain bound on every drain, directed drains of empty entries in ``segments`` and ``unbalanced``, and DR-03's backlog phase in ``burst``; it adds no run, so signoff still sees twelve.

``bench_3`` is the same command on commit 0a9bf77, release 1.4's RTL and bench, where the ``resets`` run adds the two sweeps of Transfers at the fabric reset's end and Reads cut by the core reset below; all 12 runs pass, in 12 to 15 s together with the machine loaded by layout runs.

``bench_1`` is the same command on commit 03211b9, with the RTL of the freeze unchanged.
All 12 runs passed, in 8 to 11 s together.
Its figures are kept below where ``bench_2`` changed them.

Survivor latency
----------------

Every east beat is checked against the limit of 14 cycles in every run.
A beat whose column saw ``east_ready`` high from its close on is held to 14 as it stands.
A beat whose column saw ``east_ready`` low is held to 14 after the cycles with ``east_ready`` low since the close are taken off, because the backlog holds in those cycles.
Each run fails if any east beat goes unchecked, and prints its largest latency as ``FIGURE survivor_latency_peak_cycles`` (drains under Drain at the segment end).

.. list-table:: Largest latency per run, ``bench_2``
   :header-rows: 1

   * - run
     - beats, ``east_ready`` high since the close
     - largest latency
     - beats after ``east_ready`` fell
     - largest, less the low cycles
   * - ``workload``
     - 544
     - 9
     - 0
     -
   * - ``random +seed=1``
     - 0
     -
     - 172
     - 10
   * - ``random +seed=2``
     - 7
     - 9
     - 161
     - 10
   * - ``latency``
     - 92
     - 12
     - 0
     -
   * - ``segments``
     - 711
     - 9
     - 0
     -
   * - ``burst``
     - 517
     - 9
     - 121
     - 9
   * - ``malformed``
     - 14
     - 9
     - 0
     -
   * - ``edges``
     - 81
     - 9
     - 0
     -
   * - ``registers``
     - 45
     - 9
     - 0
     -
   * - ``resets``
     - 244
     - 11
     - 0
     -
   * - ``unbalanced``
     - 533
     - 12
     - 0
     -
   * - ``heavy``
     - 5,120
     - 9
     - 0
     -

The shorter drains move the second segment of each ``random`` run against its ``east_ready`` stream, so their counts differ from ``bench_1`` (4 and 168, largest 9 and 10, for seed 1; 9 and 159, largest 9 and 11, for seed 2).
``segments``, ``burst`` and ``unbalanced`` grew by their new phases (``bench_1``: 699, 464 and 104, 133 beats).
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
In ``bench_2`` the undisturbed write that sets the span took 8 cycles, the two clocks standing at another phase there after the shorter drains, so the ``hresetn`` write sweep had 10 positions and 7 took effect; the other three rows are as in ``bench_1``.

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

In ``bench_1`` and ``bench_2`` two reads returned 0 with OKAY, which the bench then accepted: their acknowledge was already in the fabric's synchronizer when ``rst_n`` fell, and ``rst_n`` had cleared the core's read data before the fabric took it.
Since release 1.4 the read data has no reset, and a read that ends with OKAY must return the register's value; in ``bench_3`` 4 of 9 reads ended with ERROR and 5 with OKAY and the value read.

Transfers at the fabric reset's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block may sit on a bus with other slaves, where ``ahb_hready`` is high outside its own data phase.
In a shared-bus mode of the bench, which only this sweep sets, ``ahb_hready`` follows ``ahb_hreadyout`` only while the block owns the data phase, and the master waits on ``ahb_hready``.
For each delay d of 0 to 6 ``hclk`` cycles after ``hresetn`` rises, with ``hresetn`` released 1 ns after an edge and in mid-cycle, the master starts a read of ``ID``, of ``FABRIC_STATUS`` and of ``STATUS`` and a write of ``IRQ_ENABLE``, 56 cases in all.
Every transfer must end with OKAY and the register's value (``STATUS`` holds ``CLOSE_MISMATCH``, so that a lost read shows), the write must take effect, and the next read of ``ID`` must take no wait state.

.. list-table:: Early transfers, wrong cases out of 56
   :header-rows: 1

   * - RTL
     - wrong
     - first failures
   * - release 1.3 (bench written against it)
     - 17
     - mid-cycle release, d = 0: ``ID`` reads 0x00000000 with OKAY, the ``IRQ_ENABLE`` write is lost; d = 1 and 2: ``FABRIC_STATUS`` reads 0x00000001, ``STATUS`` ends with ERROR. Release 1 ns after an edge: the same one cycle later
   * - release 1.4 (``bench_3``)
     - 0
     - ``STATUS`` after 8 to 9 wait states, fabric-side registers after up to 4

Reads cut by the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``DROPPED_LANES`` at 1, a read of it has ``rst_n`` fall 2.5 ns later at each step, from its address phase until a read ends before ``rst_n`` falls, and after each release the sweep and the dropped lane are set up again.
A read cut by ``rst_n`` must end with ERROR, or with OKAY and 1 within four ``hclk`` cycles of ``rst_n`` falling, and the sweep must see both outcomes.
On release 1.3's RTL 12 of 35 offsets (42.5 to 70.0 ns) ended with OKAY and 0; in ``bench_3`` 17 ended with ERROR and 13 with OKAY and 1.

Both sweeps run in the ``resets`` run and add about 11% to its simulated time.
``tests/faults/fabric_reset_phase_dropped.patch`` (the slave drops an address phase taken while its synchronizer holds it) and ``tests/faults/read_data_core_reset.patch`` (the core reset clears the read data) each fail the ``resets`` run: 9 early transfers wrong with the first, and the read sweep of Resets across the clocks stops at a read that returned 0 with the second.
Both are ``[[fault]]`` entries of ``signoff/tkx_top.toml``.

Drain at the segment end
------------------------

The ``segments`` run opens a snapshot window two columns before the end of its balanced segment and closes it after the next segment's second column, with west beats offered throughout the drain.
The window saw ``west_ready`` low with ``west_valid`` high for 3,229 cycles (3,230 in ``bench_1``).
The drain took 3,174 of them (``FIGURE balanced_drain_cycles``), and ``SNAP_STALLS`` grew by 63, which the bench also counted outside the drain.
The ``workload`` run fails if its sustained window spans a segment end.

Drain bound.
For a drain whose partitions hold e_k empty entries and n_k = 511 - e_k crossings when it starts, the bench requires

.. code-block:: text

   DRAIN_CYCLES <= 108 + 6 * (max_k e_k + sum_k n_k)

where 108 is the fixed part of the balanced drain (3,174 - 6 * 511): empty entries leave all partitions side by side, crossings at worst one partition at a time.
The bound is 3,174 for a segment without crossings and 12,372 for full heaps.
The model counts n_k as the smaller of 511 and the survivors offered to partition k's heap, since every survivor is a crossing and beats an empty entry at the root (``tkx_segment::drain_bound`` in ``tb/tkx_model.sv``).
Every drain of every run is held to it, and a drain over it is a ``BENCH FAIL`` that names the segment, the cycles, the bound and the e_k and n_k.
Where ``DRAIN_CYCLES`` is read, the register is held to the bound.
Every drain is also held to it at the port, as the cycles with ``west_ready`` low after ``west_last`` less 2: the port's count exceeded the register by exactly 2 on all 40 drains whose register was read in ``bench_2``, and the existing check keeps the two within 4 of each other.
A drain that waited for the previous segment's release is counted from the end of the ``CONTROL.RELEASE`` write, by which the core has taken it, which undercounts it by the write's tail.
Each run prints ``FIGURE drain_peak_cycles`` (its longest drain that did not wait, ``west_ready`` low as before), ``FIGURE drain_peak_bound_cycles`` (that drain's bound) and ``FIGURE drain_margin_min_cycles`` (the smallest bound less drain over all its drains).

.. list-table:: Drains per run
   :header-rows: 1

   * - run
     - longest drain, ``bench_1`` (before)
     - longest drain, ``bench_2``
     - its bound
     - drains held to the bound
     - smallest margin (drain)
   * - ``workload``
     - 5,497
     - 5,497
     - 12,372
     - 1
     - 6,877 (5,495)
   * - ``random +seed=1``
     - 11,531
     - 3,413
     - 4,230
     - 2 (1 waited)
     - 819 (3,411)
   * - ``random +seed=2``
     - 11,545
     - 3,469
     - 4,290
     - 2 (1 waited)
     - 823 (3,467)
   * - ``latency``
     - 11,772
     - 3,356
     - 4,110
     - 2
     - 578 (3,316)
   * - ``segments``
     - 12,273
     - 3,644
     - 4,974
     - 9 (2 waited)
     - 56 (3,148, sparse in partition 0)
   * - ``burst``
     - 10,092
     - 5,051
     - 10,446
     - 5
     - 196 (3,158)
   * - ``malformed``
     - 12,261
     - 3,132
     - 3,246
     - 2
     - 102 (3,114)
   * - ``edges``
     - 11,829
     - 3,297
     - 3,822
     - 1
     - 527 (3,295)
   * - ``registers``
     - 12,100
     - 3,190
     - 3,444
     - 2 (1 waited)
     - 256 (3,188)
   * - ``resets``
     - 12,037
     - 3,370
     - 4,086
     - 6
     - 106 (3,212)
   * - ``unbalanced``
     - 10,865
     - 5,697
     - 6,054
     - 2
     - 359 (5,695, uneven heaps)
   * - ``heavy``
     - 8,106
     - 8,106
     - 12,372
     - 8 (7 waited)
     - 4,264 (8,108 from the release)

Drains are ``west_ready`` low in cycles, margins against ``DRAIN_CYCLES`` or the port's count less 2.
``resets`` now takes its longest drain over the whole run, where ``bench_1`` took it after the last core reset only.
``burst`` (5,051) and ``unbalanced`` (5,697) hold more than the 3,132 to 3,725 of the other runs because their heaps hold many crossings: 404 per partition in ``burst``'s first segment, and ``unbalanced``'s new uneven segment.
The smallest margin of all is 56 cycles, on a sparse segment; the segment without crossings drains in 3,086 against 3,174.

Directed drains.

* ``segments``, after the balanced segment: a segment without crossings (three columns of empty beats, the last with ``west_last``), then two sparse segments with 5 crossings in partition 3 alone and then in partition 0 alone, every other heap empty.
  Drains 3,086 (bound 3,174), 3,147 and 3,148 (bound 3,204); ``FIGURE empty_drain_cycles`` and ``FIGURE sparse_drain_cycles``.
* ``unbalanced``, at its end: partition 1 holds 400 crossings of power 1 to 1,000, and partitions 0, 2 and 3 hold 40 of power 0x8000 or more each, so partition 1 holds every one of the weakest crossings and the fewest empty entries (e = 471, 111, 471, 471).
  The ring takes the 120 strong crossings and partition 1's best 391.
  Drain 5,695 (bound 6,054); ``FIGURE uneven_drain_cycles``.

Each readout is compared word for word with the model, as in every segment, and the model checks each segment's survivor counts.

Backlog with ``east_ready`` low (DR-03)
---------------------------------------

The ``burst`` run ends with four segments in which ``east_ready`` is held low while the west keeps offering columns; each starts with F at 0, since its first close judges nothing.

* 8-beat columns with one survivor per partition, ``east_ready`` low for 24 cycles from the first close: 3 closes are judged while it is low (the phase requires 2 or more) and no east beat moves.
* The same columns with ``east_ready`` low for 240 cycles: exactly 5 closes are judged, one per survivor slot (3) and per entry of the east stage's skid buffer (2), since a slot is held until its survivors have been sent east; then every closing beat is refused (186 cycles), and no beat that does not close is refused.
* Full columns (4 survivors per partition) with ``east_ready`` low for 64 cycles: exactly 2 are judged, the most that max(6, F) + B - 1 <= 14 allows with F held and B = 4, though the slots have room for a third.
* The rule at its exact bound (``bench_4``): six 8-beat columns, one survivor per partition in the first and the last three and full columns between, with ``east_ready`` low for 64 cycles from before the first close.
  Exactly 3 of the 4 closes taken while it is low are judged, and the fifth close is refused, with a slot free.

Each phase then checks that every column's east beat arrived (10, 36, 24 and 12 beats), compared with the model in order, and that each was held to the latency limit less its cycles with ``east_ready`` low; none is lost.
``FIGURE dr03_short_hold_judged``, ``dr03_long_hold_judged``, ``dr03_long_hold_refused_cycles``, ``dr03_full_hold_judged`` and ``dr03_bound_hold_judged`` give 3, 5, 186, 2 and 3.

The last phase is the one that holds the limit itself.
Its closes run as below, the bound B being current at each, since the closes are 8 cycles apart.

.. list-table:: Closes of the bound phase, F held
   :header-rows: 1

   * - close
     - judges
     - max(6, F) + B - 1
     - F after
   * - 1
     - nothing
     -
     - 0
   * - 2
     - one survivor, B = 1
     - 6, taken
     - 7
   * - 3
     - full, B = 4
     - 10, taken
     - 11
   * - 4
     - full, B = 4
     - 14, taken
     - 15
   * - 5
     - one survivor, B = 1
     - 15, refused
     -

The first judged column sends a single east beat, which the skid buffer takes, so its slot is free again when the fifth close comes, and only the latency rule refuses it.
With the west stage's ``LATENCY_LIMIT`` at 13 or at 15 in a scratch copy, every other run passes, and so did ``burst`` before this phase; with it, ``burst`` fails:

.. code-block:: text

   LATENCY_LIMIT = 13: DR-03: 2 of 3 closes judged and 34 close cycles refused with east_ready low for 64 cycles, the latency limit of 14 with F held allows 3 judged
   LATENCY_LIMIT = 15: DR-03: 4 of 5 closes judged and 18 close cycles refused with east_ready low for 64 cycles, the latency limit of 14 with F held allows 3 judged

The 13 is the ``[[fault]]`` entry ``latency_limit_one_short`` of ``signoff/tkx_top.toml``, which must fail ``burst``.
The phase adds about 0.2 s to ``burst`` (1.1 s in all) and 158 us of simulated time, most of it the drain of its segment.

A copy of the RTL whose F falls while ``east_ready`` is low, in a scratch folder:

.. code-block:: text

   -  assign delay_decayed = (east_ready && delay_q != '0) ? delay_q - 1'b1 : delay_q;
   +  assign delay_decayed = (delay_q != '0) ? delay_q - 1'b1 : delay_q;

fails ``burst`` alone, with ``DR-03: 3 full columns judged with east_ready low for 64 cycles, the rule with F held allows 2``; the other 11 runs pass.
The earlier patch of this kind was caught by no run, because the slots bound the backlog in every phase before this one.
It is now the ``[[fault]]`` entry ``backlog_held_by_east_ready_ignored`` of ``signoff/tkx_top.toml``, which must fail ``burst``.

Planted faults
--------------

Each check above was seen to fail on a patched copy of the RTL, first with ``run_bench.sh`` in a separate build folder and then as ``[[fault]]`` entries of ``signoff/tkx_top.toml``, each naming the run that it must turn from pass to fail.
``signoff run signoff/tkx_top.toml --only faults -j 3`` on commit 03211b9 caught all five then listed, the earlier ``scan_en_gate_ignored`` included:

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
   * - ``merge_tie_lower_partition`` (``bench_2``)
     - ``segments`` (its ``[[fault]]`` run) and 9 more; ``workload`` and ``heavy`` pass, their heaps being full

``merge_tie_lower_partition`` restores release 1.0's tie rule: it puts zeros in place of ``~reserved_q[k]`` below the rank in the merge's compare key, so equal heads go to the lower partition alone and empty entries leave one partition after another.
With ``run_bench.sh`` on a scratch copy of the working tree with the patch applied, ``segments`` fails on its first segment, ``drain over its bound: west_ready low less 2, 12270 > 108 + 6 * (max e + sum n) = 3198``, and every run whose heaps hold empty entries fails the same way (drains of 10,090 to 12,270).
Started straight at the directed drains (a scratch-only change of the bench), each fails alone: the segment without crossings drains in 12,244 against 3,174, the sparse one in partition 3 in 12,285 against 3,204, and the uneven heaps of ``unbalanced`` in 11,963 against 6,054.
Without the patch all 12 runs pass.

Function checks
---------------

On ``bench_2``'s working tree, ``signoff run signoff/tkx_top.toml --only lock,design,bench,coverage,mutants -j 3`` and the same for ``signoff/tkx_part.toml``, each with an output folder of its own, both end in ``SIGNOFF PARTIAL`` with every chosen check passing:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 513 s
         note: survivor 8 (all): rtl/tkx_part_judgement.sv:112: u_part1.u_judgement.m_suppressed is never reset
         note: survivor 103 (control): rtl/tkx_core_registers.sv:190: u_registers.segment_end_q is never reset
   SIGNOFF PARTIAL tkx_top (not signed off): 5 passed; not run: gatesim, size, ...
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 369 s
   SIGNOFF PARTIAL tkx_part (not signed off): 5 passed; not run: gatesim, size, ...

.. list-table:: Mutants caught
   :header-rows: 1

   * - level, draw
     - release 1.0's bench, commit d157b78
     - ``bench_2``
   * - ``tkx_part``, all
     - 27 of 30
     - 27 of 30
   * - ``tkx_part``, control
     - 14 of 20 (the bar)
     - 14 of 20
   * - ``tkx_top``, all
     - 29 of 30
     - 29 of 30
   * - ``tkx_top``, control
     - 20 of 20
     - 19 of 20

The partition's draw is the same 52 mutants as before, each with the same verdict.
At the top, six mutants were drawn anew because the RTL change moved their text; five are caught, among them ``u_merge.head_key[99]`` stuck at 1, the key's exhaustion bit.
The sixth, ``u_registers.segment_end_q`` without its reset, is the new control survivor, and no bench can catch it.
Without a reset the flop still takes ``segment_end`` at every ``clk`` edge, and ``segment_end`` is low during the core reset, so the flop differs from the design only until the first edge in a reset.
At most, a reset with no edge in it (``test_mode`` bypasses the synchronizer) leaves ``drain_count_q`` at 1 instead of 0, and ``drain_count_q`` reaches ``DRAIN_CYCLES`` only at a merge's end, which comes after the next segment end has set it to 1 anyway.
The harness's proof did not settle it within its time limit (``mutants/proofs/proof103.log``), so it counts as a survivor rather than as equivalent.
The top's control score falls from 20 to 19 of 20 for this reason alone, still above the bar of 14.

Coverage is 99.5% of lines and 99.4% of branches at the top and 99.4% of both at the partition, as before.
Over every run, ``bench_max_drain_peak_cycles`` is 8,106 (12,273 before), ``bench_min_drain_margin_min_cycles`` is 56, ``bench_max_survivor_latency_peak_cycles`` is 12 and ``bench_max_survivor_latency_cycles`` is 9.
``bench_min_survivor_latency_peak_cycles`` is 0, from ``random +seed=1``, where no east beat now has ``east_ready`` high since its close.

The RTL then gained the split counters of the core registers (``rtl/tkx_counter.sv``, ``top_route.rst``), and ``signoff run signoff/tkx_top.toml --only lock,design,bench,coverage,mutants,faults -j 4`` on commit 75fff1e's RTL gave the scores of release 1.1 (``func_top_2``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 415 s
         note: survivor 19 (all): rtl/tkx_counter.sv:25: u_registers.u_segments.low_q[11] stuck at 0 in '{1'b0, low_q} + (LOW_BITS + 1)'(step)', ...
         note: survivor 103 (control): rtl/tkx_core_registers.sv:194: u_registers.segment_end_q is never reset
   PASS  faults       7 of 7 items passed, 113 s

The top's draw caught 29 of 30 (26 failed runs and 3 hangs, 2 replaced as equivalent) and 19 of 20 in control logic, the same as ``bench_2``.
The new survivor of the whole draw is bit 11 of the segment counter's low half stuck at 0, which shows only after 2,048 segments, far beyond the bench's forty seconds; ``scripts/run_counter_unit.sh`` compares both counter widths with a 32-bit reference in every cycle, after random loads that set every bit, but it is not one of ``signoff``'s benches, so the survivor stands there.
Run ``counter_mutant_1`` (release 1.2) shows that the unit bench catches it: a scratch copy of ``rtl/tkx_counter.sv`` with line 25 changed to ``assign low_sum = {1'b0, low_q[LOW_BITS-1:12], 1'b0, low_q[10:0]} + (LOW_BITS + 1)'(step);``, built and run with ``tb/unit/tkx_counter_tb.sv`` as ``scripts/run_counter_unit.sh`` builds it, ended in ``UNIT FAIL`` (``step 3 count 4935f01e, expected 4936001e at cycle 42``).
The change is in every instance of the unit bench's counters, where ``signoff``'s draw puts it in ``u_registers.u_segments`` alone, with the same parameters.
The unit bench runs in CI, so this survivor is caught by a test under release 1.2's bar, although ``signoff`` still counts it.
The top's control score of 19 of 20 stays below release 1.0's 20 of 20, for the ``segment_end_q`` survivor above, and is listed as open.

Proof of the ``segment_end_q`` survivor (``segment_end_reset_1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/run_segment_end_proof.sh`` (in ``make formal`` and ``make ci``) proves with SymbiYosys that the mutant changes no output of ``u_registers``, as far as the top can drive its inputs.
A miter holds the registers and a copy without the reset of ``segment_end_q``, written at run time from the RTL, with every input shared and free.
It proves two such copies, since the text of the mutant does not say which flop the harness builds: one that holds its value through a reset (the reset line deleted, which Yosys reads as a flop enabled by ``rst_n``) and a plain flop that takes ``segment_end`` at every edge.
Reset is modelled with ``multiclock``, so a reset pulse can fall between two clock edges, as it can in test mode where the synchronizer is bypassed.
Two rules on the inputs are assumed in the miter, and each is proved on its own block with free inputs:

.. list-table::
   :header-rows: 1

   * - rule
     - proved on
     - result
   * - ``segment_end`` is low while ``rst_n`` is low
     - ``tkx_west_stage``
     - PASS, under 1 s
   * - ``merge_done`` rises only after a ``segment_end`` since the last reset
     - ``tkx_drain_merge``, by k-induction with two lemmas on its merge state
     - PASS, 3 s
   * - every output of the registers equals the copy's, in every step
     - the miter, both copies, by k-induction (depth 12) with lemmas on the state of both
     - PASS, 2 s each

A cover task shows that the two copies' drain counts do split after a reset and that a drain capture follows in the same reset period, so the lemmas are not vacuous there.
The ``--fault`` mode proves a copy with ``segment_end_q`` stuck at 1 instead, and passes only because the proof fails and a bounded run fails on ``read_data_equal`` at step 11.
The whole script takes 8 s, and the fault mode 3 s.

What the proof leaves to reading: that ``u_west``, ``u_merge`` and ``u_registers`` share ``core_rst_n``, ``clk``, ``segment_end`` and ``merge_done`` in ``rtl/tkx_top.sv`` (read, not proved), that ``core_rst_n`` is asserted at power-up (assumed in the miter and the merge proof), and reset recovery and removal timing, which a stepped model cannot show.
The merge's and the west stage's own assertions are left out of those two proofs, since free inputs break their stream rules.
The proof stands beside ``signoff``'s mutant check and does not change its score: control mutant 103 is still a survivor there, and the top's control score stays 19 of 20, below release 1.0's 20 of 20.
From release 1.2 the project's bar on mutants reads: every survivor is caught by a test, or proved to change no output by a proof that runs in CI with a fault mode that must fail. The top's 19 of 20 meets it with this proof, so the pending row that listed the score is gone.

``signoff run signoff/tkx_top.toml --only faults -j 3`` on ``bench_2``'s tree caught all six planted faults then listed, ``merge_tie_lower_partition`` included:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 149 s

Release 1.0's function checks, on commit d157b78 with the bench of 03211b9, ended the same way (top: bench 70 s, coverage 74 s, mutants 548 s; partition: 62, 62 and 397 s), with ``bench_max_drain_peak_cycles`` 12,273.

Partition survivors (``survivors_1``)
-------------------------------------

Release 1.1's partition draw left nine survivors in ``u_part0``: three of the whole draw and six in control logic, where the score of 14 of 20 stood exactly at the bar.
Each was read against the specification and the interface.
Two change what the specification fixes and are now caught by new checks in existing runs.
Seven change no output that the top can drive, and all seven are shown by proofs, the last two (controls 93 and 103) written after the run below.

``signoff run signoff/tkx_part.toml --only lock,design,bench,mutants,faults -j 3`` on the working tree after commit 3c47a55 with the new checks (``survivors_1``) passed every run and gave 28 of 30 for the whole draw and 15 of 20 in control logic, against 27 and 14 on release 1.1.
``signoff run signoff/tkx_top.toml --only lock,design,bench,coverage,mutants,faults -j 3`` on the same tree passed every run, with 99.52% of lines and 99.42% of branches, mutants 29 of 30 and 19 of 20 as before, and all seven planted faults caught.
``signoff``'s figure ``rtl_simulation_s`` for the twelve runs read 11.5 s at the partition and 9.2 s at the top, against 8.3 s and 10.5 s in ``make_signoff_10``, whose machine load differed.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - all 10
     - the partition's reset pipeline takes ``rst_n`` straight with ``test_mode`` low and its flop with it high
     - caught by ``resets``: ``west_ready rises 2 cycles sooner after rst_n with test_mode high, not 4 (388, 390)``
   * - control 102
     - slot 1 applies every later column's judgement to its east mask
     - caught by ``burst``: ``east beat 648 of column 367: expected ...02c4 last 0, seen ...02c5 last 0``
   * - all 2
     - the level 2 hand-over of the heap also fires at phase 1
     - no output moves; proved (``run_heap_mutant_proof.sh``)
   * - all 8
     - bit 10 of the right child's rank stuck at 1 in the level 2 compare
     - no output moves in ``u_part0``; proved
   * - control 93
     - the heap's slot flop takes its inverted value through the sweep, so the slot is high at every second sweep cycle and low in the first slot after it
     - no output moves; proved (``run_control_mutant_proof.sh``)
   * - control 94
     - ``surv_valid`` takes ``load_valid`` while its token waits
     - no output moves; proved (``run_survivor_slots_proof.sh``)
   * - control 103
     - ``scan_en`` left out of the partition's clock-gate test enable
     - shows only with ``scan_en`` high and ``test_mode`` low, which is no mode; proved (``run_control_mutant_proof.sh``)
   * - control 106
     - ``held_index[7]`` of the heap loads at every active cycle
     - no output moves; proved
   * - control 109
     - ``!op_valid`` dropped from the drain's start condition
     - no output moves; proved

New checks
~~~~~~~~~~

*Release depth* (``resets``).
The run already timed ``west_ready``'s rise after ``rst_n`` with ``test_mode`` low and high, but only required the second to be at least two cycles sooner.
The specification (Clocks and resets) puts the two-flop synchronizer and one reset pipeline flop in the top and one in each partition on the release, and ``test_mode`` drives the internal resets from ``rst_n``, so the difference must be exactly four cycles.
The design gives 391 and 387.
With mutant 10, ``u_part0`` leaves reset one cycle early without ``test_mode``, which the other partitions' sweeps hide, and one cycle late with it, which moves ``west_ready``.

*Owed survivors* (``burst``, a segment of its own after the backlog phases).
A full column waits in its slot with ``east_ready`` held low, while the next column is judged with its top tile suppressed by the column after it, one bin away and stronger.
A slot that took that judgement as well would drop its own top survivor.
Each of three rounds judges four columns, so the full column passes through all three slots.
The phase checks every outcome against the model, the column count (23 beats) and that no east beat moved while ``east_ready`` was low, so the waiting is checked, not assumed.
No earlier phase had survivors owed east while the next column lost a tile in the same row.

Mutants that no run can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output moves
   * - all 2
     - At phase 1 (cycle s+7 of the operation that entered at s) the level 2 registers still hold that operation, and the children it compared at s+5 are unchanged: bank A's output flops load again only at the ends of s+7 and s+8, and ``held_index[3]``, which sets the forward match, is written at phase 3. The drain mode changes only while the heap is idle, and an operation keeps the heap busy for 27 cycles from its slot. The reload therefore writes the values that the registers already hold.
   * - all 8
     - Rank bit 10 is ``~drift[7]``. The west stage clears the power of every lane whose drift row lies outside its quarter, so every crossing in ``u_part0``'s heap has ``drift[7:6] = 0`` and bit 10 set, and every other entry has power 0 and ranks 0 or all ones. A right child of rank 0 would need a pushed entry ranked 1 to 1,024 to change the compare, and no entry ranks there.
   * - control 93
     - The slot differs only while ``stat_sweep`` is high: at every second cycle of the sweep and in the first slot after it, and ``phase`` runs on unchanged. The top has then accepted no beat since the reset, so no survivor slot is occupied, ``candidate_valid`` is low and the drain control is in ``RUN``. An insert needs a candidate from a judged column, five flops behind ``in_valid``, and a pop needs ``DRAIN``, so no operation enters in either kind of slot, with or without the mutant.
   * - control 94
     - The slot being read east stays ready and not done east until ``ctl_column_done`` moves ``east_slot`` on, so it can be neither released nor copied into, and ``load_valid`` is high whenever ``surv_valid`` is.
   * - control 103
     - The test enable differs only with ``scan_en`` high and ``test_mode`` low. ``func`` holds both low and ``shift`` both high, and the integration notes tie both low in mission mode. The enable reaches only the six clock gates, whose registers have no reset, and after ``scan_en`` falls the interface defines nothing until both resets, which clear every reset flop and sweep every SRAM word.
   * - control 106
     - ``held_index[7]`` is read only at phase 2, by bank C's write of level 7 and by the forward match of level 6, whose flops are used only by the phase 3 decision. ``op_index[7]`` changes at the end of phase 3, so from the end of phase 1 to the end of phase 3 both copies hold the same index.
   * - control 109
     - In ``RUN`` a pop is impossible, so ``op_valid`` is the insert, and an insert needs a candidate from a ready, hence occupied, slot, which ``slots_empty`` already rules out.

``scripts/run_heap_mutant_proof.sh`` (in ``make formal`` and ``make ci``) proves all 2 and control 106 on the heap, on top of the slot proof with its lemmas and bank models, and all 8 on ``tkx_heap_select`` against a copy written at run time from the RTL:

* The heap proof adds one rule on the inputs: ``draining`` and ``epoch`` change only after a cycle with the heap idle and no operation, as ``tkx_part_drain_control`` changes them. For all 2 it asserts at every phase 1 that the three registers equal what the reload would write. For control 106 it keeps a copy of the index that loads in every active cycle and asserts that it equals ``held_index[7]`` whenever the index is read. Both close by k-induction at depth 36.
* The select proof compares the unit with the mutant copy for every input whose right child has power 0 or a drift row in partition 0's quarter.

``scripts/run_survivor_slots_proof.sh`` (also in both targets) proves on ``tkx_part_survivor_slots``, with every input free and resets at any time (multiclock, with the bench's clock-gate model), ``!surv_valid || load_valid`` (control 94) and ``!(slots_empty && insert_valid)`` (control 109), by k-induction with helper invariants.
It assumes that the top never copies into a busy slot, the specification's room rule, which the partition's own assertions check in every bench run; without it the first assertion fails at step 7, so at the partition's bare inputs control 94 is not equivalent, which is why ``signoff``'s own proof, with free inputs, could not settle it.
A cover task reaches a waiting token, an insert and emptied slots.

Each proof has a ``--fault`` mode that must fail:

.. list-table::
   :header-rows: 1

   * - task
     - change
     - result
   * - ``fault_reload``
     - the level 2 reload at phase 4, before bank A's right child has arrived
     - induction fails on the ``op_active[3]`` and ``op_value[3]`` checks
   * - ``trace_reload``
     - the same, as a bounded run of 396 steps from reset
     - fails on the same two checks at step 389, four cycles after the first slot
   * - ``fault_held``
     - the free-running index at level 6, whose bank write at phase 1 comes after the next operation's hand-over at phase 5
     - induction fails on the held index check
   * - ``select_fault``
     - a right child outside partition 0's quarter
     - fails on ``descend`` and ``keep`` at once
   * - ``fault_east``, ``fault_heap``
     - a slot released without ``east_done``, and without ``heap_done``
     - ``surv_valid_loadable`` fails at step 9, ``empty_without_insert`` at step 11

``run_heap_mutant_proof.sh`` passed in 49 s and its ``--fault`` mode in about 8 minutes, 399 s of it the bounded run; ``run_survivor_slots_proof.sh`` and its ``--fault`` mode took 2 s and 3 s.

``scripts/run_control_mutant_proof.sh`` (also in both targets) proves controls 93 and 103 on ``tkx_part``, with its inputs free apart from the two rules below, resets at any time and the bench's clock-gate model:

* For control 93 it writes the mutant heap from the RTL, in the form that ``signoff``'s mutated netlist gives (the slot takes the inverse of ``slot || sweep_address == SWEEP_LAST`` while ``sweep_busy`` is high), and runs it beside the partition's own heap on the same reset and inputs. It asserts ``slot_blind``: wherever the two slots differ, the drain control is in ``RUN``, ``candidate_valid`` is low and ``op_active[1]`` is low, so neither the insert, the pop nor the heap's level 1 process reads the slot. Helper invariants tie the two sweeps together and keep the beat chain empty while ``stat_sweep`` is high, and the proof closes by k-induction at depth 8. A cover task reaches a slot that the mutant adds inside the sweep.
* The control 93 proof assumes that ``in_valid`` is low in every cycle with ``stat_sweep`` high. The west stage gives more than that, since ``ready_q`` follows a registered copy of every partition's ``stat_sweep``, and ``in_valid`` is registered after ``ready_q``.
* For control 103 it writes the mutant partition from the RTL with ``test_mode || 1'b0`` as the test enable and runs it beside the original on the same inputs. It asserts that the ``SCE`` pin of each of the six clock gates is the same in both, under the assumption that ``scan_en`` is high only with ``test_mode`` high. The rest of the copy is the original's text, so equal pins give equal behaviour. A run without the assumption, not part of the script, fails at step 0 with ``scan_en`` high and ``test_mode`` low.

Each has a ``--fault`` mode that must fail:

.. list-table::
   :header-rows: 1

   * - task
     - change
     - result
   * - ``sweep_fault``
     - ``stat_sweep`` low from the reset, so the top may send beats during the sweep
     - ``slot_blind`` fails at step 15, with a candidate in a slot that the mutant adds inside the sweep
   * - ``enable_fault``
     - the test enable takes ``scan_en`` alone, which drops it in capture
     - ``column_0_equal`` fails at step 0, with ``test_mode`` high and ``scan_en`` low

``run_control_mutant_proof.sh`` passed in 12 s and its ``--fault`` mode in 12 s.
The mutant's form was read from ``signoff``'s mutated netlist of the partition and seen in an Icarus Verilog run of that netlist with mutant 93 selected and no beats: the slot is high at every second cycle of the sweep and low at its end. That run is not part of any script.

The top's own clock gates are checked in that state: ``resets`` reads ``SNAP_CYCLES`` after 64 cycles with ``scan_en`` alone high, and the planted fault ``scan_en_gate_ignored``, the top's copy of control 103, fails it.
No such check was written for the partition's gates, since what the partition holds after ``scan_en`` alone is not specified, and the top's check itself reads a register that the interface defines only after both resets; it rests on the RTL's scan outputs being tied low.

What is left to reading, not proved: that ``held_index[7]`` and the level 6 forward flops have no other readers, that the west stage clears out-of-quarter lanes (the ``malformed`` run checks it through ``DROPPED_LANES`` and the readout), the top's room rule, that the west stage holds ``in_valid`` low while any ``stat_sweep`` is high (read from the RTL), that ``scan_en`` rises only with ``test_mode`` high (the integration notes, Modes and test, and the chip's pins reach the partitions directly), and that ``heap_slot`` has no readers beyond the insert, the pop and the heap's slot, flight and level 1 processes.
The bounded run of ``fault_reload`` runs on the slot proof's bank models, which return any value from a word that they do not track, so it shows a failing path of that model rather than of the real banks.
A bounded run of ``fault_held`` to 416 steps stopped without a result after 17 minutes at step 402, and is not part of the script.

These seven stay survivors in ``signoff``'s count, since its draw is in ``u_part0`` alone and its proofs did not settle them.
Two of them are real faults in other instances: all 8 in ``u_part2`` and ``u_part3``, whose crossings all have ``drift[7]`` set, and the change of control 106 at levels 4 and 6 of the heap, where the next operation's hand-over comes before the bank write.
The bench catches those copies (``survivors_2``): ``bash scripts/run_bench.sh`` on three scratch copies of the tree at commit a034680, each with one change in every instance, failed in every case, with no run passing where the change is real.

.. list-table::
   :header-rows: 1

   * - change, in every instance
     - runs failing
     - first failure
   * - ``right_below`` compares ``right_rank | 48'h400``, at every level
     - ``edges`` and ``heavy``
     - ``edges``: ``segment 1 result 105 word 0: expected 0x115cb001, read 0x115cb006``
   * - ``held_*[4]`` loaded in every cycle (level 4 only)
     - all 12
     - ``workload``: ``segment 1 result 0 word 0: expected 0xfff84405, read 0x00000000``
   * - ``held_*[6]`` loaded in every cycle (level 6 only)
     - all 12
     - ``workload``: the same word

Since the rank change is proved equivalent in ``u_part0``, and by the same argument in ``u_part1``, whose crossings all have ``drift[7]`` low too, the failures of the first copy come from ``u_part2`` and ``u_part3``.
``signoff`` sets aside a mutant that shows only when a clock gate's test pin rises where ``[[inserted]]`` holds that input at 0, and ``signoff/tkx_part.toml`` holds ``scan_en`` at 0 there, but control 103 was not set aside, and its proof log reads ``Networks are not equivalent``; why was not looked into.

Gate-level runs
---------------

``signoff run signoff/tkx_top.toml --only gatesim -j 3`` and the same for ``signoff/tkx_part.toml`` ran ``bench_1``'s bench, at commit ed8c759, on ``make_signoff_5``'s final netlists, whose RTL is the same:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 251 s
   SIGNOFF PARTIAL tkx_top (not signed off): 1 passed; ...
   PASS  gatesim      24 of 24 items passed, 472 s
   SIGNOFF PARTIAL tkx_part (not signed off): 1 passed; ...

When ``bench_2`` ran, its RTL change had no netlist yet. The release's bench has since run at gate level in the ``gatesim`` group of ``make_signoff_8``, ``make_signoff_9`` and ``make_signoff_10``: 24 of 24 at each level, its twelve runs on the synthesized and on the final netlist (``make_signoff.rst``).
