Delaine-TKX specification
=========================

Delaine-TKX takes the threshold crossings of one beam's harmonic-sum engine and keeps the strongest local maxima of every segment, 511 of them, for software to read over AHB-Lite.
Every survivor is also passed east to the sifting stage as soon as it is known.
The block is built on IHP SG13G2 with the kit's standard cells and single-port SRAMs, on a core clock of 118 MHz.
A processor carries four of these blocks, one per beam.

The design has two levels.
The top, ``tkx_top``, holds four instances of one hardened partition, ``tkx_part`` (``u_part0`` to ``u_part3``).
Partition k serves lane k, which carries drift rows 64k to 64k+63.
The top also holds the west stage with the acceptance rule, the lane distribution, the edge-row relay, the east aligner, the segment-end merge with its two readout buffers, the AHB-Lite registers and the reset synchronizers.
Ports and registers are specified in the interface document (``doc/interface.rst``).

.. list-table:: Levels
   :header-rows: 1

   * - level
     - own cells, synthesized
     - own cells, placed
     - SRAM macros
   * - ``tkx_part``, four instances
     - 35,410
     - 44,214
     - one 64x64 (bank A), one 256x64 (bank B), two 512x32 (bank C)
   * - ``tkx_top``
     - 12,378
     - 18,250
     - two 256x64 (readout buffers)

The cell counts are standard cells without fill, from run ``make_signoff_5`` on commit 6e2446d, and are broken down by module under Size.

All macros are the kit's ``RM_IHPSG13_1P_<words>x<bits>_c2_bm_bist`` single-port memories.
The memory release withdraws the 512x64 shape.
``scripts/release_platform.sh`` builds the run-time platform copy with that shape removed from every view, and the flow reads only that copy, so any use of it fails.

The sizing parameter is ``TILE_ROWS`` in ``rtl/tkx_pkg.sv``, the tile rows per partition.
The tile height h is 64 / ``TILE_ROWS`` drift rows and must be whole, so the accepted range of 4 to 12 leaves 4 and 8.
The latency budget rules out values above 9.
Run ``trial_synthesis`` gave 51,717 cells per partition at 8 tile rows and 35,070 at 4, the four macros included, so the value is 4, the nearer of the two to the first estimate of 16,000 cells.

Crossings and the strength order
--------------------------------

A lane is 48 bits.

.. list-table:: Lane format
   :header-rows: 1

   * - bits
     - field
   * - 47:32
     - power
   * - 31:12
     - frequency bin
   * - 11:4
     - drift row, 0 to 255, absolute
   * - 3:1
     - harmonic fold
   * - 0
     - close

A lane with power 0 carries no crossing.
Crossing A is stronger than crossing B when its power is greater.
At equal power the lower frequency bin wins, then the lower drift row, then the lower fold.
This one total order is used for tile maxima, suppression, the heap and the merge, so every result is deterministic.
In hardware it is the rank ``{power, ~bin, ~drift, ~fold}``, compared as an unsigned number, with rank 0 for a lane of power 0.
Two crossings of equal rank are equal in every field.

Normal operation
----------------

West link and closes
~~~~~~~~~~~~~~~~~~~~

The west link moves one beat of four lanes and ``west_last`` when ``west_valid`` and ``west_ready`` are both high.
The sender must hold the beat stable while ``west_valid`` is high and ``west_ready`` is low.
A beat closes a tile column when the close bit of lane 0 (``west_data[0]``) is set or ``west_last`` is set.
The close bits of lanes 1 to 3 must equal that of lane 0.
A beat where they differ is taken with lane 0's close and sets the sticky status bit ``CLOSE_MISMATCH``.
A beat with ``west_last`` set and lane 0's close clear is a close and sets ``LAST_WITHOUT_CLOSE``.
``west_last`` marks the beat that closes the last tile column of a segment.

The top's west stage registers every accepted beat (edge 0) and distributes lane k to partition k with the close and last flags.
A crossing whose drift row lies outside its lane's quarter (``drift[7:6]`` differs from k) is dropped in the west stage, counted in ``DROPPED_LANES`` and flagged in the sticky bit ``LANE_DROPPED``, because it would otherwise displace a real tile maximum that no neighbour can suppress.
Its beat's close still counts.

Tile store
~~~~~~~~~~

Each partition keeps, for each of its ``TILE_ROWS`` tile rows, the strongest crossing of the tile in three tile columns: the open column, the middle column and the column that is being judged or copied out.
Tile row r of partition k covers drift rows 64k + r*h to 64k + r*h + h - 1.
Every beat's crossing replaces the open column's maximum of its tile when it is stronger.
Tile columns are counted by closes.
A closing beat's crossings belong to the column that it closes.
Frequency bins are used only in the window tests.

Windows and suppression
~~~~~~~~~~~~~~~~~~~~~~~

The window of a crossing at bin f and drift row d is the half-open rectangle [f-24, f+24) by [d-h/2, d+h/2).
Intervals are closed at the low end and open at the high end, as in the survey "Hierarchical representations of collections of small rectangles" (section 2, Plane-Sweep Methods) and in the definitions of Intersection and Touch of the CMSC 420 rectangle quadtree assignment.
Windows that only touch do not intersect.
Two windows therefore intersect exactly when the bins differ by less than 48 and the drift rows by less than h.

A tile maximum survives unless a stronger tile maximum in one of its eight neighbouring tiles has a window that intersects its own.
Every neighbour takes part, whether or not it survives itself.
Above and below the partition's quarter the neighbours are the adjacent partition's edge tile row.
Beyond drift rows 0 and 255 there are none.

Judgement
~~~~~~~~~

Each pair of neighbouring tiles is tested once, at the close of the later of their two columns.
When column n closes and column m = n-1 is the middle column, every partition tests, in one cycle:

* each tile of m against the tiles of n in rows r-1, r and r+1,
* each tile of n against the tiles of m in rows r-1 to r+1 and the tiles of n in rows r-1 and r+1,
* its edge rows of m and n against the neighbours' edge rows of m and n, where the pair has not been tested before.

Tiles of m that are suppressed now or were suppressed at the close of m are dropped, and the mask of m's survivors is registered.
Suppressions of n found now are kept with column n until its own judgement.
The edge rows come from the neighbouring partitions through the top on ``north_row_*`` and ``south_row_*`` (edge 3 in the latency table).

Only columns opened in the current segment are judged, so the first close of a segment judges nothing and sends nothing east.
At ``west_last`` the closed column n is also judged at once against an empty right neighbour (its virtual close), and the next segment starts with all columns empty.

Survivor slots and the east port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the mask edge each judged column is copied with its survivor mask into one of the partition's three survivor slots, so the tile store can rotate while the survivors are sent.
A slot is held until its survivors have all been sent east and offered to the heap.

Survivors leave each partition in ascending tile row order, one per cycle.
The top aligns the four partitions: beat i of a column carries each partition's i-th survivor of that column, or an empty lane (all zero) where the partition has fewer.
The number of beats of a column is the largest survivor count of the four partitions, and at least one, so a column without survivors still gives one beat of empty lanes.
The last beat of a column has all four close bits set, and ``east_last`` marks the last beat of a segment.
The partitions advance in step on the aligner's ``ctl_advance`` and ``ctl_column_done``, so the east port sends one beat per cycle while ``east_ready`` is high.
The east stage is a two-entry skid buffer, so ``east_valid`` and ``east_data`` come from flops.

Acceptance rule
~~~~~~~~~~~~~~~

``west_ready`` refuses only beats that the design cannot take yet.

.. code-block:: text

   west_ready = ready_q & ~(west_data[0] & ~close_ok_q) & ~(west_last & ~last_ok_q)

``ready_q``, ``close_ok_q`` and ``last_ok_q`` are flops.
``ready_q`` is low during the core reset, during the heap sweep after it, and from the acceptance of ``west_last`` until the segment's merge has ended.
A beat that does not close is never refused otherwise.
The in-to-out path from ``west_data[0]`` and ``west_last`` to ``west_ready`` has 8.474 - 3.8 - 3.4 - 0.25 = 1.02 ns, so these three pins are placed side by side.
This is the reason lane 0's close bit alone defines the close: the OR of four close bits spread over the 192-bit bus would not fit that path.

``close_ok_q`` and ``last_ok_q`` combine two conditions, room and latency.
``close_ok_q`` and ``last_ok_q`` in cycle t hold the rule's result for F and the free slots of cycle t and for B of cycle t - 1.

Room.
Each judged column needs one survivor slot in every partition.
The top keeps, for each partition, a count of free slots.
It takes one slot at each accepted close that judges a column and two at a ``west_last`` that also judges the middle column, and adds one for each ``stat_slot_free`` pulse.
Slots are freed oldest first.
A close is allowed while every partition has at least one free slot, and a ``west_last`` while every partition has two.
Nothing is dropped for lack of room, whatever the pattern of ``east_ready``.

Latency.
The top keeps F, the number of cycles from now until every beat already committed to the east port has been sent, counted with ``east_ready`` high.
F falls by one in the cycle after each cycle with ``east_ready`` high, and holds otherwise, because ``east_ready`` is registered at the east edge before it crosses the die; the lag only overstates the backlog.
B is the bound on the beats of the column that the next close judges, which is the most recently closed column: the largest count of its non-empty tiles over the four partitions (``stat_middle_count``), at least 1.
Within three cycles of an accepted close the counts are not yet current, and B is taken as ``TILE_ROWS``.
A close that judges a column is allowed when max(6, F) + B - 1 <= 14.
At acceptance F becomes max(6, F) + B, with F as it stands before that cycle's fall.
A ``west_last`` also counts the final column, with B = ``TILE_ROWS``, behind it.
A close that judges nothing (the first of a segment) leaves F unchanged.

These stalls are counted in the snapshot counter ``SNAP_STALLS`` and by the bench as ``west_stall_cycles``.
The sustained workload sees none.

Survivor latency
~~~~~~~~~~~~~~~~

Edges are counted from the edge that accepts the beat closing column c+1 (edge 0).
The limit is 14.

.. list-table:: Survivor latency budget
   :header-rows: 1

   * - edge
     - event
   * - 0
     - beat captured in the top's west stage
   * - 1
     - partition ingress register
   * - 2
     - tile maxima of column c+1 final
   * - 3
     - window tests registered, with the neighbours' edge rows taken across the channels
   * - 4
     - survivor mask registered, column c copied into a slot
   * - 5 to 4+``TILE_ROWS``
     - survivors in the partition's output register, one per cycle
   * - 6 to 5+``TILE_ROWS``
     - top east register drives the east port

At ``TILE_ROWS`` = 4 the last survivor reaches the port at edge 9, and at 8 it would reach edge 13.
With earlier columns still owed, the acceptance rule holds the close until max(6, F) + B - 1 <= 14, so the limit holds for every accepted close while ``east_ready`` is high.

The final column of a segment has no next close.
Its beats follow the previous column's last beat in the next cycle, and its latency is counted from its virtual close, taken as the edge six cycles before its first east beat.
With ``east_ready`` high the acceptance rule puts the previous column's last beat at edge 14 at the latest, so the virtual close lies at most 9 cycles after the ``west_last`` acceptance.

Heap
----

Every survivor is also offered to its partition's heap, a 511-entry min-heap whose root is the weakest entry kept.
The heap starts every segment holding only empty entries, which rank below every crossing.

.. list-table:: Heap storage
   :header-rows: 1

   * - levels
     - entries
     - storage
     - addresses
   * - 0 to 2
     - 7
     - flops
     -
   * - 3 and 4
     - 24
     - bank A, one 64x64
     - level 3 node j at j, level 4 node j at 8+j
   * - 5 and 6
     - 96
     - bank B, one 256x64
     - level 5 at j, level 6 at 32+j
   * - 7 and 8
     - 384
     - bank C, two 512x32 side by side, bits 63:32 and 31:0 at one address
     - level 7 at j, level 8 at 128+j

An entry is 48 bits in a 64-bit word: a mark bit (47) over the crossing (46:0).
Node (L, j) has children (L+1, 2j) and (L+1, 2j+1).

Operations
~~~~~~~~~~

An operation replaces the root with an entry and sifts it down.
At each level the pushed entry v is compared with both children.
When the weaker child ranks below v, that child moves up into the node and v goes on at the child's place.
Otherwise v is written into the node and the operation stops.
At equal children the left one is taken.

An operation may enter every sixth cycle (a slot).
The partition offers survivors from its slots in order, one at the start of each heap slot.
The survivor is compared with the root that the previous operation left, in that slot's own cycle.
When it is stronger it replaces the root (insert).
Otherwise it is not among the partition's best 511 and is dropped there, which is not a loss.
Either way it counts in the partition's ``SNAP_INSERTS`` counter.
A slot with nothing to offer passes empty.

Slot table
~~~~~~~~~~

A bank read takes the address at one edge and its data is registered in a flop beside the macro at the next, and compare and select happen in the cycle after that.
The step of an operation at level L reads both children at level L+1 in two consecutive cycles, compares in the third cycle after the first read, and hands over to level L+1 in the fourth.
Levels 0 and 1 are flops and take one cycle each.
For an operation entering at cycle s, the step at level L >= 2 starts at s + 2 + 4(L - 2).

.. list-table:: Bank accesses of one operation, by cycle after s (position modulo 6)
   :header-rows: 1

   * - bank
     - reads of upper level
     - reads of lower level
     - write of upper level
     - write of lower level
   * - A (levels 3, 4)
     - s+2, s+3 (2, 3)
     - s+6, s+7 (0, 1)
     - s+10 (4)
     - s+17 (5)
   * - B (levels 5, 6)
     - s+10, s+11 (4, 5)
     - s+14, s+15 (2, 3)
     - s+18 (0)
     - s+25 (1)
   * - C (levels 7, 8)
     - s+18, s+19 (0, 1)
     - s+22, s+23 (4, 5)
     - s+26 (2)
     - s+27 (3)

Each bank takes exactly six accesses per operation at six different positions, so operations one slot apart never meet at a bank, and the heap takes one operation every six cycles.
A write is made in the first cycle with the bank's position for that level after the level's decision.

Forwarding.
The next operation reads some nodes before the previous operation writes them: levels 3 and 4 in bank A, 5 and 6 in bank B, and 7 in bank C.
The previous operation's value for such a node is always decided at least two cycles before the next operation's compare, so each step keeps its last decision and the step above takes it in place of the read data when the node matches.
No older operation is ever pending at a node that is read.
``formal/heap_slots.sby`` proves the slot table: no bank takes two accesses in a cycle, an operation can enter every sixth cycle, and every read, after forwarding, returns the last value written to that node.

Sweep
~~~~~

The macros are not reset.
After every core reset the three banks are written with empty entries in parallel (24, 96 and 384 words), which takes 384 cycles, while ``west_ready`` stays low.
``west_ready`` rises 392 ``clk`` cycles after ``rst_n`` rises, 388 with ``test_mode`` high.
The flop levels reset to empty entries.

Segment end, drain and merge
----------------------------

After the final column's survivors have all been offered to the heap and sent east, each partition drains its heap by 511 pops, one every six cycles, in ascending order.
A pop reads the root and replaces it with a drained entry, which has power 0 and its mark bit equal to the partition's drain epoch.
The epoch toggles at the start of every drain, and the core reset sets it to match the sweep's entries.
While a drain runs, an entry of power 0 whose mark equals the epoch ranks above every crossing, so drained entries sink and every original entry comes out once.
Outside a drain, and for entries left by an earlier drain, the mark is ignored and such entries rank as empty.
A fully drained heap is therefore a valid empty heap with no clearing sweep, and entries left by one drain never block the next.
The partition takes no insert until its last pop has left the heap's pipeline.

A popped entry leaves the partition as six beats of 8 bits on ``drain_data``, least significant byte first, bit 47 zero.
A partition starts a pop only in a heap slot where ``ctl_drain_ready`` is high.
The top holds ``ctl_drain_ready`` low while its three-entry head buffer for that partition is full, counting an entry from its first beat, and while the previous segment's results have not been released.
Three entries are needed because after each take the merge waits for that partition's next entry to arrive in full; with two, a balanced drain took about 4,900 cycles instead of 3,100.

The top merges the four ascending streams by their weakest head.
It takes an entry only when every partition that has not yet delivered all 511 entries has a complete head, and writes the weakest into a 511-entry ring held in the two readout buffers (ring position p at buffer p / 256, address p mod 256).
Among heads of equal rank it takes the one whose head buffer holds the most entries, and the lower partition among those.
The fill count is a register that the previous cycle's take has set, so the preference adds no logic ahead of the compare.
Heads of equal rank are either empty or equal crossings, since the rank holds every bit of a crossing, so the tie rule never changes a word in the ring.
Release 1.0 took the lower partition at every tie, which sent the empty entries of one partition after another through the merge at one entry per heap slot (see Drain time).
The ring position starts at 0 and wraps after 510.
After all 2,044 entries the ring holds the best 511 of the segment in ascending order, with the weakest at position 0, and ``RESULTS_VALID`` is set.
Empty entries are written as all zero.

``west_ready`` stays low from the ``west_last`` acceptance until the merge ends.
This stall is the cost of the merge, and it is counted in ``DRAIN_CYCLES``, not in the sustained window of the workload.
The buffers hold a segment's results until software writes ``CONTROL.RELEASE``.
If the next segment ends first, its drain waits for the release.

Software reads result n (n = 0 is the strongest) as two 32-bit words from ring position 510 - n.

Drain time
~~~~~~~~~~

A partition delivers at most one entry per heap slot of six cycles, and the merge takes at most one entry per cycle, so four partitions that all have a head to give keep the merge busy for at most four cycles of every six.
With three entries in each head buffer, a partition that is taken at least once per heap slot never finds its buffer full when its slot comes, and it pops in every slot.
Let :math:`e_k` be the number of empty entries in partition k's heap when its drain starts and :math:`n_k = 511 - e_k` the number of crossings.

* Balanced heaps, where the four streams interleave in the merged order, drain in :math:`6 \times 511` cycles of heap slots plus a fixed part of 108 cycles (the first pop's start, the last entry's six beats and the write), 3,174 cycles in all (``segments`` run of the bench).
* Empty entries rank equal and come first in every stream. Because equal heads go to the fullest head buffer, every partition that still has empty entries is taken once per heap slot, and the empty entries of all partitions leave in parallel, in at most :math:`6 \max_k e_k` cycles.
* A crossing can wait for its own partition's next entry, since the merge must see that entry before it can take any other head. In the worst case, where one partition holds all the weakest crossings, the merge takes one crossing per heap slot, :math:`6 \sum_k n_k` cycles.

Every drain that waits for no release therefore meets

.. math::

   \mathrm{DRAIN\_CYCLES} \le 108 + 6 \left( b + \max_k e_k + \sum_k n_k \right)

where b, at most 3 x ``TILE_ROWS``, is the largest number of survivors that a partition still has to offer to its heap when ``west_last`` is accepted.
Each cycle with ``east_ready`` low between the ``west_last`` acceptance and the segment's ``east_last`` adds one.
This gives 3,174 cycles for a segment with no crossings, :math:`3{,}174 + 6 (b + n)` for a sparse segment with n crossings in all, and :math:`12{,}372 + 6b` for four full heaps in the worst order, at most 12,444 at 4 tile rows.
The bench asserts the bound on every drain of every run.
Release 1.0 took the lower partition at every tie, so a partition's empty entries waited for the lower partitions' empty entries, and the drains of its bench took 11,500 to 12,300 cycles where the heaps held empty entries (run ``bench_1`` of the top-level bench record).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
     - reaches
   * - ``clk``
     - ``clk``
     - 8.474 ns (118 MHz)
     - 250 / 50 ps
     - partitions, the top's data path, the readout buffers
   * - ``hclk``
     - ``hclk``
     - 12.5 ns (80 MHz)
     - 375 / 50 ps
     - the top's AHB-Lite slave and fabric-side registers only

The clocks are asynchronous.
Only the register interface crosses, through one request and acknowledge handshake with two-flop synchronizers (wrapper ``tkx_sync``).
The request's address, write data and direction are held stable in flops while the request is up, and the core's read data is held stable until the fabric has taken it.
These flops have no reset, so that a reset of the sending side cannot change a word that the other side may be taking.
The level ``RESULTS_VALID`` and the core reset state cross to the fabric through their own synchronizers.
Clock gates are one wrapper, ``tkx_clock_gate``, around ``sg13g2_slgcp_1``, with its test enable driven by ``test_mode`` or ``scan_en``.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain.
Both are active low, asserted asynchronously and released through a two-flop synchronizer (``tkx_reset_sync``) in their own domain in the top.
The core reset reaches the partitions and the top's own core logic from that single synchronizer through reset pipelines of equal depth (one flop in the top and one in each partition, two flops for the top's own logic), so every part leaves reset in the same cycle.
The fabric's view of the core reset is taken from the synchronizer's output.
In ``test_mode`` the reset wrappers drive the internal resets from the reset ports, so that shifting through the synchronizers cannot clear the chains.

.. list-table:: Reset outcomes
   :header-rows: 1

   * - reset
     - minimum length
     - outcome
   * - ``rst_n`` alone
     - 100 ns
     - Core state returns to reset, the sweep runs again, results and counters are lost, ``west_ready`` and ``east_valid`` are low until the sweep ends. A core-side AHB access ends with an ERROR response while the fabric sees the core in reset. A core-side read whose acknowledge is already on its way to the fabric when ``rst_n`` falls may instead end OKAY, with the value that the core read. Fabric-side registers keep their values and stay readable.
   * - ``hresetn`` alone
     - 100 ns
     - Fabric-side registers return to their reset values and a pending AHB access is abandoned. The core keeps its state and traffic continues. A request that the core has already seen completes as it was issued, because its address, data and direction sit in flops that the fabric reset does not clear. The fabric's copy of the acknowledge resets to busy, and no new request starts until the acknowledge has been seen low.
   * - both
     - 100 ns
     - Both of the above.

The minimum lengths cover the worst round trip.
At slower clocks each minimum length grows by the larger of the ratios of the ``clk`` period to 8.474 ns and of the ``hclk`` period to 12.5 ns.
For ``rst_n``: the fabric sees the core reset within three ``hclk`` cycles and drops a pending request in the next, so 4 x 12.5 = 50 ns, doubled for margin.
For ``hresetn``: a request launched just before the reset is seen by the core within three ``clk`` cycles and acknowledged in the next, and the acknowledge reaches the fabric's synchronizer output within two ``hclk`` cycles, so 4 x 8.474 + 2 x 12.5 = 58.9 ns.
While its internal reset is asserted, and for three ``hclk`` cycles after it, until its synchronized view of the core reset is valid, the AHB slave holds ``ahb_hreadyout`` low.
Where ``ahb_hready`` is the slave's own ``ahb_hreadyout``, a transfer started in the first cycles after ``hresetn`` rises therefore waits in its address phase.
On a bus with several slaves ``ahb_hready`` can be high in those cycles and complete the address phase.
The slave registers every address phase that the bus completes after ``hresetn`` rises, also in the two cycles in which its synchronizer still holds it in reset, and serves it as issued once it has settled, with ``ahb_hreadyout`` low until then.
A read returns its register's value and a write takes effect, and ERROR comes only for a size other than a word or a core-side transfer while the core is in reset.
This differs from the AHB-Lite recommendation of ``ahb_hreadyout`` high during reset, which does not matter because the master is in reset too.

Modes and scan
--------------

There are two modes, ``func`` and ``shift``.
In ``shift`` both clocks run at 40 ns (25 MHz).
Every flop is on a scan chain, and no chain mixes clock domains or ends on a synchronizer's first stage.
Each partition has four chains of about equal length from its west edge to its east edge.
The top has its own chains by domain, one on ``clk`` and one on ``hclk``, and brings the partitions' sixteen chains to its ports.
Scan ports are declared in the RTL, with scan outputs tied low until the flow stitches the chains.

Outcomes of malformed beats
---------------------------

.. list-table::
   :header-rows: 1

   * - beat
     - outcome
   * - drift row outside the lane's quarter
     - crossing dropped, ``DROPPED_LANES`` counts it, ``LANE_DROPPED`` set, the close counts
   * - close bits of lanes 1 to 3 differ from lane 0
     - lane 0's close bit decides, ``CLOSE_MISMATCH`` set
   * - ``west_last`` with lane 0's close clear
     - taken as a close, ``LAST_WITHOUT_CLOSE`` set
   * - power 0 with other fields set
     - no crossing, the close counts

Size
----

The partition contains about twice the first estimate of 16,000 cells, and the top about 1,400 cells more than its estimate of 11,000.
Every module is at full function, and no logic was added or removed to reach a size.
The heap alone takes 15,469 cells, because each of its eight select units builds three 48-bit rank compares and a 48-bit select, and the flops of levels 0 to 2 and of its pipeline are reset flops.
The tile store, the pair tests and the survivor slots grow with ``TILE_ROWS`` and take 19,496 cells at 4 tile rows.

The tables below count the synthesized netlists of run ``make_signoff_5`` (commit 6e2446d) by module, with each module's own cells and the area of the slow Liberty.
A module with several instances is given once with the sum over its instances.

.. list-table:: Synthesized cells of ``tkx_part`` (run ``make_signoff_5``)
   :header-rows: 1

   * - module
     - instances
     - cells
     - area (um2)
   * - ``tkx_heap``, own logic (flop levels, operation pipeline, forwarding, sweep)
     - 1
     - 5,188
     - 90,159
   * - ``tkx_heap_select``
     - 8
     - 8,944
     - 76,896
   * - ``tkx_heap_bank``
     - 3
     - 1,337
     - 26,098
   * - ``tkx_part_pair_test``
     - 19
     - 7,809
     - 70,523
   * - ``tkx_part_judgement``, own logic
     - 1
     - 54
     - 840
   * - ``tkx_part_survivor_slots``
     - 1
     - 6,231
     - 82,397
   * - ``tkx_part_tile_store``
     - 1
     - 5,456
     - 70,055
   * - ``tkx_part_drain_control``
     - 1
     - 293
     - 5,637
   * - ``tkx_part_ingress``
     - 1
     - 55
     - 2,491
   * - ``tkx_clock_gate`` (three in the tile store, three in the survivor slots)
     - 6
     - 6
     - 185
   * - ``tkx_reset_pipe``
     - 1
     - 6
     - 96
   * - ``tkx_sram_64x64``, ``tkx_sram_256x64``, ``tkx_sram_512x64``, cells beside the macros
     - 3
     - 18
     - 152
   * - ``tkx_part``, own logic
     - 1
     - 13
     - 140
   * - standard cells
     -
     - 35,410
     - 425,671
   * - SRAM macros
     -
     - 4
     - 303,109
   * - total
     -
     - 35,414
     - 728,780

Run ``trial_synthesis`` at 4 tile rows gave the same counts for the heap (15,469), the pair tests (7,809) and the tile store (5,456).
Its survivor slots had 5,893 cells, 338 fewer than above, with the same RTL, so the difference comes from synthesis.
Its total of 35,070 cells and 725,422 um2 includes the macros.

.. list-table:: Synthesized cells of ``tkx_top`` (run ``make_signoff_5``)
   :header-rows: 1

   * - module
     - instances
     - cells
     - area (um2)
   * - ``tkx_drain_merge``
     - 1
     - 6,662
     - 96,116
   * - ``tkx_east_aligner``
     - 1
     - 2,300
     - 34,722
   * - ``tkx_core_registers``
     - 1
     - 2,037
     - 42,400
   * - ``tkx_west_stage``
     - 1
     - 951
     - 18,044
   * - ``tkx_ahb_slave``
     - 1
     - 362
     - 5,978
   * - ``tkx_sync``
     - 4
     - 10
     - 406
   * - ``tkx_reset_pipe``
     - 3
     - 18
     - 289
   * - ``tkx_reset_sync``
     - 2
     - 14
     - 290
   * - ``tkx_clock_gate`` (snapshot registers)
     - 1
     - 1
     - 31
   * - ``tkx_sram_256x64``, cells beside the macros
     - 2
     - 12
     - 102
   * - ``tkx_top``, own logic
     - 1
     - 11
     - 292
   * - standard cells
     -
     - 12,378
     - 198,670
   * - SRAM macros (readout buffers)
     -
     - 2
     - 186,361

The four ``tkx_part`` instances are counted at their own level.

The whole design as placed is counted on the routed layouts of run ``make_signoff_5``, ``part_final_9`` and ``top_final_12``, and agrees with the figures of its sign-off runs ``part_signoff_13`` and ``top_signoff_12``.
Placed cells are standard cells without fill, antenna diodes included.

.. list-table:: Whole design (run ``make_signoff_5``)
   :header-rows: 1

   * - level
     - cells, synthesized
     - cells, placed
     - cell area, placed (um2)
     - SRAM macros
     - macro area (um2)
   * - ``tkx_part``, each of four
     - 35,410
     - 44,214
     - 584,239
     - 4
     - 303,109
   * - ``tkx_top``, own
     - 12,378
     - 18,250
     - 316,288
     - 2
     - 186,361
   * - whole design
     - 154,018
     - 195,106
     - 2,653,242
     - 18
     - 1,398,799

Cells and macros cover 4,052,041 um2 of the die's 9,194,898 um2.
From synthesis to the routed partition the flow adds 6,185 buffers, 1,896 tie cells, 426 hold delay cells and 258 antenna diodes, and swaps every flop for its scan flop.
The top adds 3,165 buffers, 643 tie cells, 1,502 delay cells and 551 antenna diodes.

The planned sizes for sign-off are 32,000 cells for the partition and 22,000 for the top.
The ``size`` check of ``signoff`` holds the synthesized cells of each level, buffers and tie cells aside, to 1.5 times its planned size, and leaves out the cells inside ``tkx_part`` when it counts the top.
In run ``make_signoff_5`` the partition has 33,188 such cells against 48,000 and the top 11,333 against 33,000, so both pass.

Floorplan
---------

The data flow runs west to east, so the partitions are four full-width stripes, stacked from ``u_part0`` in the south to ``u_part3`` in the north, all in R0, with channels of 37.8 um (ten rows, under the 40 um limit) between them and under ``u_part0``.
A west strip of 150 um holds the west stage and the west pins in lane order, an east strip the aligner, the east pins in lane order and the scan outputs, and a north strip of 220 um the readout buffers, the merge, the crossings and the AHB registers, with the AHB pins on the north edge.
The core registers' counters and their snapshot copies are held in a region 380 um wide east of the readout buffers, so that their carry chains stay short and the band above the buffers is left to the read data.

The outline follows from the partition's area and the 3:2 shape.
A partition of width :math:`W_p` holds its synthesized cells (399,567 um2), grown by 40% for scan, the clock tree and repair, and its macros (303,109 um2) at 52% of its core, so its height is

.. math::

   h_p = \frac{1.40 \times 399{,}567 + 303{,}109}{0.52 \,(W_p - 15.36)} + 15.12 \ \text{um}

with margins of 7.68 um and 7.56 um.
The die is :math:`H = 4 h_p + 4 \times 37.8 + 220 + 2 \times 22.68` um tall, rounded up to whole rows, since a channel also lies under ``u_part0`` for its tied-off south row pins, and :math:`W = 1.5 H` wide.
With the west strip of 150 um and margins of 20.16 um, :math:`W_p` = 3,360 um leaves an east strip of :math:`W - W_p - 190.32` = 163.44 um for the aligner, the east pins and the scan outputs.

.. list-table:: Outline
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - source
   * - ``tkx_part``
     - 3,360.00
     - 514.08
     - floorplan of run ``part_cts_2``
   * - ``tkx_top``
     - 3,713.76
     - 2,475.90
     - 3:2, east strip 163.44 um

The partition's growth of 40% is the area that run ``part_cts_1`` added from synthesis to the clock tree (560,180 um2 of cells against 399,567 um2).

In each partition the macros form a row along the south edge, west to east in heap level order: bank A, bank B, then the two 512x32 of bank C abutting.
They are mirrored (MX) so that their pins face north into the logic, with halos of about 20 um.
The logic region is the full-height west 480 um together with the band north of the macros.
Tile rows run south to north, so that row 0 and the ``south_row_*`` pins lie in the west 480 um, and the ``north_row_*`` pins lie above them at matching x.
Lane, clock, reset, drain, status and scan input pins and the drain handshake are on the west edge, and survivor pins, the aligner's returns (``ctl_advance``, ``ctl_column_done``) and scan output pins on the east edge.
Each of the four scan chains runs from its input on the west edge to its output on the east edge.

Partitions route on Metal1 to Metal5 and build their grid on Metal5 and TopMetal1, with supply pins on TopMetal1.
Metal5 straps cross each SRAM's Metal4 supply pins.
The top adds TopMetal2 straps across the die, joined to the partitions' TopMetal1 pins.
The static drop of 3% is shared out as 1.5% in the partition and 1.5% in the top.

Budgets
-------

Partition ports are timed against budgets that split each path between the partition and the top.
A path between two partition registers across a channel has 8.474 - 0.25 = 8.22 ns, shared as 2.7 ns in the sender, 0.5 ns in the channel and 5.0 ns in the receiver.

.. list-table:: Partition port budgets (clk)
   :header-rows: 1

   * - ports
     - direction
     - delay outside
     - reason
   * - ``in_*``, ``ctl_drain_ready``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 3.2 ns
     - driven from top registers beside the west edge
   * - ``north_row_in``, ``south_row_in``
     - in
     - 3.2 ns
     - neighbour's tile registers across the channel
   * - ``north_row_out``, ``south_row_out``, ``scan_out``
     - out
     - 5.52 ns
     - leaves 2.7 ns inside the sender
   * - ``surv_*``, ``drain_*``, ``stat_*``
     - out
     - 6.2 ns
     - the aligner and merge need the rest of the cycle
   * - ``ctl_advance``, ``ctl_column_done``
     - in
     - 4.2 ns
     - returned by the aligner in the same cycle

At the slow corner the 512x32 read takes 6.38 ns from the clock and the 64x64 and 256x64 reads take 5.15 ns.
With 5% derate, 250 ps of uncertainty and setup, about 1.3 ns remain for the 512x32 read path, so each output bit goes straight into a flop beside its pin.
The west stage has 8.474 - 3.8 - 0.25 = 4.4 ns, the east register about 4.8 ns, and AHB paths 12.5 - 6.3 - 0.375 = 5.8 ns.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.1
     - Equal heads in the merge go to the fullest head buffer instead of the lower partition (Segment end, drain and merge; Drain time).
     - Drains with empty entries took 11,500 to 12,300 cycles in release 1.0's bench (run ``bench_1``), against 3,174 for balanced heaps, and ``west_ready`` is low for the whole drain.
   * - 1.1
     - ``SEGMENTS`` and ``DRAIN_CYCLES`` take their values one cycle after the merge ends, from registered copies of the segment end, the drain and the merge's end.
     - The three signals come from the merge and the west stage, and ``merge_done`` follows ``result_read`` within the cycle. Registered, they keep those paths off the counters, whose carry chains were the routed top's worst paths before its ECO in release 1.0.
