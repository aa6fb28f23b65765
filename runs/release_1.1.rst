Release 1.1
===========

Release 1.1 of Delaine-TKX is commit 5f4b3b0.
Its sign-off run is ``make_signoff_9``: ``make signoff`` from a clean checkout of that commit (``make_signoff.rst``).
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
     - The routed top missed setup before its ECO on these counters' 32-bit carry chains, which ran 1.5 mm along the north strip behind delay cells. It now meets setup by +0.481 ns before the ECO.
     - ``top_route.rst`` (``top_final_16`` to ``top_final_20``)
   * - The ECO splits an overloaded clock net of the top into groups of the fanout limit, looks its loads up one name at a time, places a slew-mend buffer at the pin and stops on a driver's own pin.
     - The snapshot clock's root drove 32 leaf buffers, and the old split found none of them. The slew mend's buffer branch was first run in a trial and had two faults.
     - ``top_route.rst``, ``eco_slew_trial.rst``
   * - The top's ``hclk`` scan chain keeps the fabric reset synchronizer's first stage off its end.
     - The new placement ended the chain there, and ``signoff``'s ``crossings`` failed the top in ``make_signoff_8``.
     - ``make_signoff.rst``, ``top_route.rst`` (``top_final_20``)
   * - The GDS is written with zero time stamps and every SPEF with a fixed date.
     - Release 1.0's GDS and SPEF sums could not be reproduced.
     - ``reproducible_views.rst``

Contents
--------

* The RTL, constraints, flow scripts, sign-off configurations with the locked limits, benches and own checks of the repository at 5f4b3b0.
* The committed views in ``views/``: the partition's, unchanged since release 1.0, and the top's, rebuilt from ``top_final_20``.
* The larger views, not committed, which ``make views`` or ``make signoff`` rebuild under ``build/``. The flow is deterministic at eight threads, and since this release the GDS and SPEF carry no write time, so a rebuild with the same tools gives every file below to the byte.

