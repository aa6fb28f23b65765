Delaine-TKX interface
=====================

This document gives what is seen at the ports and registers of ``tkx_top`` and at the ports of the partition ``tkx_part``.
Behaviour behind them is in the specification (``doc/specification.rst``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.474 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 100 ns
   * - ``west_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``west_data``
     - in
     - 192
     - clk
     - lane k at bits 48k+47:48k, format in the specification
   * - ``west_last``
     - in
     - 1
     - clk
     - the beat closes the last column of a segment
   * - ``west_ready``
     - out
     - 1
     - clk
     - the beat is taken when ``west_valid`` and ``west_ready`` are high; depends combinationally on ``west_data[0]`` and ``west_last``
   * - ``east_valid``
     - out
     - 1
     - clk
     - a survivor beat is offered
   * - ``east_data``
     - out
     - 192
     - clk
     - lane k: partition k's survivor or all zero; close bits set on a column's last beat
   * - ``east_last``
     - out
     - 1
     - clk
     - last beat of a segment
   * - ``east_ready``
     - in
     - 1
     - clk
     - the sifting stage takes the beat
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 12.5 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low, at least 100 ns
   * - ``ahb_hsel``, ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - results ready and ``IRQ_ENABLE`` set
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - scan shift enable, test mode (0 in ``func``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - clk, hclk
     - chains 0 to 15: partition k's chains at 4k to 4k+3; chain 16 the top's ``clk`` chain; chain 17 the ``hclk`` chain

West and east links
-------------------

Both links follow the valid and ready rule: a beat moves in a cycle where valid and ready are high, and the sender holds valid and the beat stable until then.
``west_ready`` may fall and rise without a beat offered, and it may be low for a closing beat while it is high for a non-closing one.
``east_valid`` and ``east_data`` come from flops and do not depend on ``east_ready`` in the same cycle.
During the core reset ``west_ready`` and ``east_valid`` are low.

At a segment end ``west_ready`` stays low from the ``west_last`` acceptance until the merge ends, and ``DRAIN_CYCLES`` then gives that time less one cycle.
With :math:`e_k` empty entries and :math:`n_k` crossings in partition k's heap, and b survivors (at most 3 x ``TILE_ROWS``) that a partition still has to offer to its heap when ``west_last`` is accepted, it is at most :math:`108 + 6 (b + \max_k e_k + \sum_k n_k)` cycles when the previous results have been released, plus one for each cycle with ``east_ready`` low before the segment's ``east_last`` (specification, Drain time).
That is 3,174 cycles for a segment without crossings, 3,174 plus 6 for each crossing and each such survivor of a sparse segment, about 3,174 for balanced full heaps, and at most 12,444 at 4 tile rows when one partition holds all the weakest crossings.

AHB-Lite slave
--------------

The slave supports single 32-bit transfers (``ahb_hsize`` = 2) on word addresses.
Burst and protection signals are ignored.
A transfer with another size gets a two-cycle ERROR response and has no effect.
Fabric-side registers answer with no wait state.
Core-side registers and results take a handshake across the clocks and answer after several wait states.
A core-side transfer while the core is in reset (``FABRIC_STATUS.CORE_IN_RESET``) gets a two-cycle ERROR response and has no effect.
Writes to read-only registers and to unmapped addresses are ignored with OKAY, and reads of unmapped addresses return 0.
Unmapped addresses are fabric-side: OKAY with no wait state, reads 0, whatever the core's state.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - reset
     - fields and effect
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x544B5801
     - design identifier
   * - 0x004
     - ``FABRIC_STATUS``
     - fabric
     - RO
     - 0x1
     - bit 0 ``CORE_IN_RESET``, bit 1 ``RESULTS_VALID`` (synchronized copy)
   * - 0x008
     - ``IRQ_ENABLE``
     - fabric
     - RW
     - 0
     - bit 0 enables ``ahb_irq``
   * - 0x010
     - ``CONTROL``
     - core
     - WO, reads 0
     - 0
     - bit 0 ``RELEASE``: frees the readout buffers when ``RESULTS_VALID`` is set, else no effect; bit 1 ``SNAPSHOT``: copies the snapshot counters in one cycle; bit 2 ``CLEAR``: clears the sticky status bits
   * - 0x014
     - ``STATUS``
     - core
     - RO
     - 0x2
     - bit 0 ``RESULTS_VALID``, bit 1 ``SWEEP_BUSY``, bit 2 ``DRAIN_BUSY`` (from the ``west_last`` acceptance until the merge ends), bit 3 ``CLOSE_MISMATCH``, bit 4 ``LAST_WITHOUT_CLOSE``, bit 5 ``LANE_DROPPED`` (bits 3 to 5 sticky)
   * - 0x018
     - ``DROPPED_LANES``
     - core
     - RO
     - 0
     - crossings dropped for lying outside their quarter
   * - 0x01C
     - ``SEGMENTS``
     - core
     - RO
     - 0
     - merges completed, counted one cycle after the merge ends
   * - 0x020
     - ``DRAIN_CYCLES``
     - core
     - RO
     - 0
     - core cycles from the last ``west_last`` acceptance to the end of its merge, set one cycle after the merge ends
   * - 0x040
     - ``SNAP_CYCLES``
     - core
     - RO
     - 0
     - free-running core cycle count at the last snapshot
   * - 0x044
     - ``SNAP_STALLS``
     - core
     - RO
     - 0
     - cycles with ``west_valid`` high and ``west_ready`` low, excluding reset, sweep and drain, at the last snapshot
   * - 0x048 + 4k
     - ``SNAP_INSERTS``\ k
     - core
     - RO
     - 0
     - survivors that partition k offered to its heap (inserted or dropped at the root test), at the last snapshot, k = 0 to 3
   * - 0x1000 + 8n
     - ``RESULT``\ n word 0
     - core
     - RO
     - undefined
     - result n, n = 0 (strongest) to 510: bits 31:16 power, 15:8 drift row, 2:0 fold
   * - 0x1004 + 8n
     - ``RESULT``\ n word 1
     - core
     - RO
     - undefined
     - bits 19:0 frequency bin

Bits without a field read 0 and ignore writes.
Counters are 32 bits and wrap.
While ``scan_en`` or ``test_mode`` is high every clock gate passes the clock.
With ``test_mode`` high and ``scan_en`` low the snapshot registers then follow the counters in every cycle.
With ``scan_en`` high the stitched netlist shifts every scan chain, the AHB slave's state included, so no register access is defined until both resets have been applied.
With ``test_mode`` high the reset ports drive the internal resets directly, so the core and fabric enter and leave reset with ``rst_n`` and ``hresetn`` themselves.
Results read while ``RESULTS_VALID`` is clear hold whatever the ring holds, which is undefined before the first merge.
An empty result reads as zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - result read during a merge
     - the read is served first and the merge's write waits one cycle; the word read is the ring's content at that moment, old or new, and ``RESULTS_VALID`` tells which applies
   * - ``RELEASE`` during a drain or merge
     - no effect, since ``RESULTS_VALID`` is clear then; the release must be written after ``RESULTS_VALID`` is set
   * - ``RELEASE`` and a result read
     - the results stay readable after the release until the next merge overwrites them
   * - any core-side access during the core reset
     - ERROR response, no effect
   * - ``hresetn`` during a core-side access
     - the access is abandoned on the bus; the core completes it if it has seen the request; the next access waits until the acknowledge has been seen low
   * - ``SNAPSHOT`` and counting in the same cycle
     - the snapshot takes the counts as they stand before that cycle's increments; a stall or a heap operation is counted one cycle after it occurs
   * - ``CLEAR`` and a sticky event in the same cycle
     - the event wins and the bit stays set

Partition ports
---------------

The partition's ports are grouped by prefix.
All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset from the top's reset pipeline (synchronous release)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``in_valid``, ``in_data``, ``in_close``, ``in_last``
     - in
     - 1, 47, 1, 1
     - an accepted beat's lane (crossing without the close bit, power 0 when none), its close and last
   * - ``north_row_out``, ``south_row_out``
     - out
     - 94
     - the tile maxima of row ``TILE_ROWS``-1 (north) or row 0 (south), closed column n at 93:47 and middle column m at 46:0
   * - ``north_row_in``, ``south_row_in``
     - in
     - 94
     - the same from the partition above (its row 0) or below (its top row); zero beyond drift rows 0 and 255
   * - ``surv_valid``, ``surv_data``, ``surv_more``, ``surv_final``
     - out
     - 1, 47, 1, 1
     - the current east token: a column is waiting, its next survivor (zero when none is left), another survivor follows, the column is the segment's final one
   * - ``ctl_advance``, ``ctl_column_done``
     - in
     - 1, 1
     - the aligner took the token; with ``ctl_column_done`` the column is finished and the next column's first token follows
   * - ``drain_valid``, ``drain_data``
     - out
     - 1, 8
     - six consecutive beats per popped entry, least significant byte first
   * - ``ctl_drain_ready``
     - in
     - 1
     - a pop may start in this heap slot
   * - ``stat_sweep``
     - out
     - 1
     - the heap sweep is running
   * - ``stat_slot_free``
     - out
     - 1
     - one survivor slot was freed in this cycle
   * - ``stat_middle_count``
     - out
     - ``ROW_BITS``\ +1
     - non-empty tiles in the most recently closed column, which the next close judges
   * - ``stat_heap_op``
     - out
     - 1
     - one survivor was offered to the heap in this cycle
