Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone.
A second reading of the plan added cases R2-1 to R2-3.
Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run or flow run that covers it.
Runs are the ``+test=`` runs of ``tb/tkx_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Two 8-beat columns of 8 survivors each, then a one-beat column, bring the second column's survivors to the east port 20 cycles after their close.
     - serious
     - The acceptance rule holds a close until max(6, F) + B - 1 <= 14. The final column is counted from its virtual close.
     - ``latency`` (assertion on every survivor, and a backlog phase that reaches 12 of the 14 cycles); ``burst``, whose bound phase has a close judged at exactly 14 and the next refused at 15 with ``east_ready`` low (``bench_4``)
   * - DR-02
     - Closes one cycle apart recycle a tile column while its survivors are still being sent.
     - serious
     - Judged columns are copied into survivor slots at the mask edge.
     - ``latency``, ``burst`` (every east beat compared with the model)
   * - DR-03
     - ``east_ready`` low for 24 cycles while closes keep being accepted loses a column.
     - serious
     - Slots are held until sent, room is counted in slots, F holds while ``east_ready`` is low, and the east stage is a skid buffer.
     - ``burst``, backlog phase (``bench_2``): 8-beat columns with one survivor per partition and ``east_ready`` low for 24 cycles from a close (3 closes judged while low); the same columns with it low for 240 cycles, where exactly 5 closes are judged (3 slots and the 2-entry skid buffer) and then closes are refused; full columns with it low for 64 cycles, where exactly 2 are judged, the most that max(6, F) + B - 1 <= 14 allows with F held; one-survivor columns around two full ones with it low for 64 cycles, where the last full column is judged at exactly 14 and the close after it is refused at 15 with a slot free (``bench_4``). Each phase checks that every column's east beat arrives and matches the model, and holds every beat to the limit less its cycles with ``east_ready`` low. A copy of the RTL whose F falls while ``east_ready`` is low judges 3 there and fails ``burst`` alone (``runs/bench.rst``). Also ``random`` (random ``east_ready``)
   * - DR-04
     - A pop that writes an empty or a strongest entry at the root either repeats empties or blocks the next segment.
     - serious
     - Drained entries carry a mark; with the drain epoch they rank above every crossing during the drain and as empty after it.
     - ``segments``
   * - DR-05
     - The banks hold random words or an aborted segment's entries after reset.
     - serious
     - A 384-cycle sweep after every core reset, with ``west_ready`` low.
     - ``resets``, gate-level runs from random starts
   * - DR-06
     - Closes one cycle apart commit two columns of survivors into room counted for one.
     - serious
     - Room is counted in survivor slots at the acceptance point, one per judged column and two at ``west_last``.
     - ``burst``
   * - DR-07
     - Testing survivors against the root when they are offered discards a kept entry.
     - minor
     - The root test is made in the insert's own heap slot against the root that the previous operation left.
     - ``burst``, ``workload``
   * - DR-08
     - A fabric reset in mid-handshake changes a request that the core has seen, or a stale acknowledge completes the next access.
     - serious
     - Request address, data and direction sit in flops that the fabric reset does not clear; the fabric's acknowledge resets to busy; ``hresetn`` is at least 100 ns.
     - ``resets`` (``hresetn`` in each cycle of a write and a read)
   * - DR-09
     - The top leaves reset before the partitions and a beat reaches a partition still in reset.
     - minor
     - Equal reset pipeline depth in the top and the partitions.
     - ``resets`` (a beat in the first cycle after release)
   * - DR-10
     - The first close of a segment sends a phantom column.
     - minor
     - Only columns opened in the current segment are judged.
     - every run (east column count compared with the model)
   * - DR-11
     - Shifting a 0 through a reset synchronizer clears the chains.
     - minor
     - In ``test_mode`` the reset wrappers pass the reset ports straight through.
     - scan shift simulation (after chains are stitched)
   * - DR-12
     - Malformed beats have no defined outcome.
     - minor
     - Out-of-quarter crossings dropped and counted, lane 0's close decides, ``west_last`` counts as a close, each with a sticky bit.
     - ``malformed``
   * - DR-13
     - The west 480 um region cannot hold the partition's logic at 52%.
     - serious
     - The logic region is the west 480 um plus the band north of the macros; tile rows run south to north.
     - placement density map of the first placed partition
   * - DR-14
     - The west strip cannot carry four 49-bit drain streams.
     - serious
     - Drained entries leave as six beats of 8 bits.
     - global-route congestion of the first top run
   * - DR-15
     - The outline leaves no margin and is not 3:2.
     - minor
     - A die of 3,150 by 2,100 um with 20 um margins, refit at RTL freeze.
     - the first placed top
   * - DR-16
     - ``west_ready`` is low for about 3,066 to 12,300 cycles at every segment end while the heaps drain and merge, so a sustained window that spans a segment end reports the drain as stalls.
     - minor
     - The drain is the stated cost of the merge. ``SNAP_STALLS`` leaves it out, ``DRAIN_CYCLES`` reports it, and the sustained window lies inside one segment.
     - ``segments`` (a snapshot window across a balanced segment end, with west beats offered through the drain), ``workload`` (window inside one segment)
   * - R2-1
     - Entries left drained by one segment rank above crossings in the next drain, so all 511 pops return old drained entries.
     - serious
     - The mark is compared with a drain epoch that toggles at every drain start, so only entries written by the running drain rank high.
     - ``segments`` (a third segment of about 100 survivors per partition after a full drain)
   * - R2-2
     - A registered ``west_ready`` refuses six beats after every busy column at the specified insert rate.
     - serious
     - ``west_ready`` refuses only closing beats, through two gates from ``west_data[0]`` and ``west_last``, with the 1.02 ns path budgeted and the pins placed together.
     - ``unbalanced`` and ``workload`` (no west stall at 8 survivors per 48 beats)
   * - R2-3
     - Owed beats counted per partition miss the alignment of columns, so unbalanced columns reach the port 20 cycles after their close.
     - serious
     - F counts aligned beats for the whole port, and B is the largest middle-column count over the four partitions.
     - ``unbalanced`` (latency asserted)
