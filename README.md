# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_final_6.png)

The routed top, run `top_final_6`: the four partitions stacked in the middle, the west stage and the clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, registers and AHB slave in the north strip. The routed partition is `runs/part_closure/tkx_part_final.png`.

The design is **not signed off**.
Both levels have been routed to GDS and timed by `signoff run`; the partition passes every check that its run of record ran, and the top misses one output by 13 ps. The misses are listed below and in `signoff/pending`.

## RTL freeze

RTL freeze is declared at commit 026fd4e.
The last RTL changes were called for by the top's clock-tree runs: the partitions' heap operations (`top_cts_8`, -0.84 ns into `u_registers/inserts_q[94]`) and the west stage's stall event (`top_cts_11`, -2.15 ns into `u_registers/stalls_q[31]`) are now registered before they are counted.
The remaining timing misses lie in placement, sizing and the clock tree, not in the RTL.
A later RTL change needs a reason from a report, a review or a failing test.

The outline, derived in the specification (Floorplan), is 3,713.76 by 2,475.90 um for the top (3 wide by 2 tall) and 3,360.00 by 514.08 um for each partition, whose 52% utilization sets its height.

## Targets and results

Figures come from the layouts built at commit b513002 and the runs named; `runs/README.rst` has the table of runs and their records.
Sign-off figures are `signoff run` on the routed layouts (the runs of record, written to `runs/signoff.csv` with `--record`, both without `drc`), at the slow corner for setup and at every corner for hold, with 5% derate.

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload` |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload` |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| core clock, setup at slow | 8.474 ns | met, +0.136 ns | -0.013 ns on the output `west_ready` alone | runs of record |
| hold, every corner | 0 | met, +0.102 ns | met, +0.022 ns | runs of record |
| slew, load and fanout | Liberty's and the SDC's | passed | passed | signoff `electrical` |
| clock skew at port registers | 500 ps | passed (0.30 ns) | passed (0.29 ns) | signoff `clocks` |
| partition utilization, routed | 52% | 52.8% (missed, see open) | | `flow/scripts/check_floorplan.tcl` |
| channels between partitions | at most 40 um | | 37.8 um | `flow/scripts/check_outline.tcl` |
| outline | 3 wide by 2 tall | | 3,713.76 x 2,475.90 um | `flow/scripts/check_outline.tcl` |
| static IR drop | 1.5% each level | passed (0.12%) | passed (0.22%) | signoff `ir` |
| cells | lock 32,000 and 22,000 | passed (35,410 synthesized) | passed (12,378 synthesized) | signoff `size` |
| bench, gate-level runs, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | passed | passed (24 of 24 gate-level runs) | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| routing, antennas (router's check), LVS | no error | passed | routing and antenna passed; LVS waits on the partition's whole run | signoff `routing`, `antenna`, `lvs` |
| DRC | no error | passed apart (`part_drc_7`, 7,178 s; density not checked by the deck run) | not run | `part_drc_7`, signoff `drc` |
| strict antenna deck | ratio 200 (220 may stand) | passed, no item | fails: 6 gates at ratio 281.5 | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | setup -0.013 ns (`west_ready`); across partition edges +1.028 ns setup, +0.190 ns hold | `scripts/flat_timing.sh` |
| current density of the grid | technology LEF's DC limits | 33.5% of Metal1's limit at worst | 42.1% of Metal1's limit at worst | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains pass | 18 chains pass | `scripts/run_scan_shift.sh` |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model and self-checking bench, passing under `signoff run` at both levels with coverage and mutants, and on both levels' netlists (`gatesim`, 24 runs each). The `resets` run now shifts a marker through the top's chains where they are stitched and checks the clock gates under `scan_en` only where no chain is (a planted fault where the gates ignore `scan_en` fails it).
- Heap slot table proved by k-induction (`formal/heap_slots.sby`); memory release without the 512x64 shape, with its planted fault.
- RTL freeze (below), with the outline at 3:2 and the partition's height from 52% utilization.
- Scan, clock trees, routing with antenna repair, fill and GDS at both levels, every stage a Tcl script with a saved database, the partition's views (LEF with antenna areas, Liberty per corner in its own session, GDS) feeding the top.
- The top's clock runs on its own trunk along the west strip, the south channel and the east strip, with one tree per strip and a tap per partition, balanced at the slow corner to 0.12 ns; flat timing finds the partitions' registers within 0.25 ns of the top's at slow and 0.04 ns at fast (`runs/top_cts.rst`). The old trunk across `u_part0` and its shorts and LVS faults are gone.
- Partition timing closed: repair after the tree works to sign-off's corners (its extraction takes the capacitance times 1.12 at slow and 0.88 at fast) with a 0.5 ns setup margin and a 1.0 ns slew target, and the SRAM outputs are buffered at their pins (`runs/part_closure.rst`). The flow's final figures now equal sign-off's (+0.136 ns both).
- The partition's run of record passes all 28 checks that it ran; its `drc` ran apart on the same geometry (see open).
- The top's run of record passes 26 checks, among them `routing`, `antenna`, `clocks`, `electrical`, `ir`, `equiv`, `rtl`, `structure`, `crossings` and `gatesim`.
- The project's own checks, each seen to fail once on a planted fault (`runs/own_checks.rst`): scan shift through every chain of both routed levels, the four-state reset simulation, current density of both grids, outline and channels, the floorplan and scan targets, flat timing, and the strict antenna deck.

Open:
- The top misses setup by 0.013 ns on one output, `west_ready`, which depends on `west_last` within the cycle. Its gates sit 770 um from their pins by the west stage's state; pulling them to the pins cost 0.49 ns (`top_cts_17`), so the next step is to buffer the state's branch off that gate.
- The partition's run of record left `drc` out, and `drc` ran apart on the same geometry and passed (`part_drc_7`, 7,178 s; klayout's LayoutDiff found that GDS identical to the final one, which differs only in its time stamps). Until one whole run has judged that GDS, the top's `levels` check stays open and its `lvs` cannot black-box the partition (an error, not a mismatch).
- The top's `drc` was not run: at `-j 4` its deck held over 37 GB within five minutes, beside the other runs, and was stopped.
- Routed partition utilization is 52.8% against 52%: the closure's buffers came after the floorplan's growth allowance.
- The strict antenna deck finds 6 gates over the limit in the top's GDS (ratio 281.5 against 200), the input buffers behind the `south_row_in` pins of `u_part1` to `u_part3`. Their nets cross the 37.8 um channels, where no row can take a diode, and the router's repair, which now sees the partition's gate areas, did not break them with a jumper. The router's own check and signoff's `antenna` pass.
- `make signoff` has not been run end to end from a clean checkout, for the two `drc` runs' sake.
- Cells per partition are about twice the plan's estimate (35,410 synthesized against 16,000; signoff `size` passes against the locked 32,000).
- Drains whose heaps hold many empty entries take about 12,000 cycles, since the merge breaks ties among empties toward the lowest partition; the `heavy` run assumes 4 tile rows.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, release check, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with `signoff run --early`, the top's synthesis with `signoff run --early`, the floorplan and scan target check, and the scan shift simulation of the placed partition, each own check also on its planted fault |
| `make signoff` | both levels from the sources to GDS and their views, `signoff run` on the partition and then the top, and every own check with its planted fault, the strict antenna deck included (`scripts/signoff_checks.sh`); it has not been run end to end, since the two `drc` runs take hours, so the figures above come from the stages and `signoff run` by hand |
| `make bench` | every run of the top-level bench on the RTL |
| `make unit`, `make formal` | the unit benches of the heap, partition and AHB slave, and the slot-table proof |
| `make part-place`, `part-cts`, `part-route`, `part-eco`, `part-final`, `part-abstract` | the partition's stages; `part-final` writes `build/tkx_part/6_final.{odb,def,v,spef,gds}` and `part-abstract` its LEF and Liberty per corner |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top's stages, on the partition's views |
