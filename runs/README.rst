Runs
====

Each row is a run that decided something.
Timing is at the slow corner (slow_1p08V_125C, SRAMs' slow Liberty) with 5% derate and 250 ps setup uncertainty, on placed databases with estimated wires and ideal clocks, as the flow's place stage reports it.
Hold before the clock tree is not meaningful and is given only for the record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2, macros included)
     - record
   * - trial_synthesis
     - ``tkx_part``
     - synthesis
     -
     -
     -
     -
     -
     - 911,189 (8 rows), 725,422 (4 rows)
     - ``trial_synthesis.rst``
   * - part_place_1
     - ``tkx_part``
     - global and detailed placement, 8 rows
     - -0.954
     - -208.5
     - -0.149
     - not run
     - not run
     - 816,394 (51%)
     - ``part_place.rst``
   * - part_place_2
     - ``tkx_part``
     - global and detailed placement, 4 rows
     - +0.037
     - 0.000
     - -0.120
     - not run
     - not run
     - 826,805 (52%)
     - ``part_place.rst``
   * - part_place_3
     - ``tkx_part``
     - placement with ``scan_en`` held at 0 in the flow
     - -0.010
     - -0.010
     - -0.134
     - not run
     - not run
     - 817,058 (52%)
     - ``part_place.rst``
   * - top_place_1
     - ``tkx_top``
     - global and detailed placement on the placed partition's abstract
     - -5.922
     - -3,478
     - -0.161
     - 22,716 (trial global route)
     - not run
     - 7,007,087 (89%, partitions included)
     - ``top_place.rst``
   * - top_place_2 to top_place_4
     - ``tkx_top``
     - placement after each RTL fix
     - -1.559, -1.159, -1.137
     - -1,668, -3.8, -4.3
     - about -0.1
     - not run
     - not run
     - about 7,020,000
     - ``top_place.rst``
   * - top_place_5
     - ``tkx_top``
     - placement, commit with the registered dropped-lane count
     - -0.244
     - -0.402
     - -0.129
     - not run
     - not run
     - 7,020,577 (89%, partitions included)
     - ``top_place.rst``
