# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Placed partition](runs/part_place/tkx_part_place.png)

The placed partition, run `part_place_3` (heap banks A, B and C along the south edge, mirrored so that their pins face the logic).

The design is **not signed off**.
It has a trial netlist placed at both levels within 5% of the period at the slow corner; clock trees, routing, GDS and the full `signoff run` are the next work.

## Targets and results

Figures come from commit 8f015b8 and the runs named; `runs/README.rst` has the table of runs and their records.

| target | limit | result | run |
|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | bench `+test=workload`, signoff bench on the RTL |
| survivor latency | at most 14 cycles | 9 | bench `+test=workload`, latency asserted in every run with `east_ready` high |
| west stall in the sustained window | 0 | 0 | bench `+test=workload` |
| core clock, setup at slow with 5% OCV | 8.474 ns | after placement, ideal clocks: partition -0.010 ns, top -0.244 ns (5% target -0.42 ns met; sign-off open) | `part_place_3`, `top_place_5` |
| fabric clock | 12.5 ns | +1.7 ns after placement, ideal clocks | `top_place_5` |
| hold at slow and fast | 0 | not judged before the clock tree | |
| partition utilization | 52% | 52.2% after placement | `part_place_3` |
| channels between partitions | at most 40 um | 40 um | `top_place_5` |
| outline | 3 wide by 2 tall | 3,150 x 2,574 um (open) | `top_place_5` |
| static IR drop | 1.5% partition, 1.5% top | not run | |
| cells per partition | plan 16,000, lock 32,000 (48,000 synthesized) | 35,070 synthesized | `trial_synthesis` |
| bench coverage | 90% lines and branches | passed | signoff coverage on `tkx_top` |
| mutants | 26 of 30, 14 of 20 control | partition passed; top 30 of 30 and 20 of 20 | signoff mutants |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model and self-checking bench (12 runs, about 10 s of simulation), passing on the RTL under `signoff run --only lock,design,bench,coverage,mutants` at both levels.
- Heap slot table proved by k-induction (`formal/heap_slots.sby`), with forwarding.
- Memory release: `scripts/release_platform.sh` builds the platform copy without the 512x64 shape; a planted fault that builds bank C on it fails `scripts/check_release_macros.sh` (signoff `faults`: PASS).
- Both levels placed at full size within 5% of the period at the slow corner (partition -0.010 ns, top -0.244 ns, ideal clocks); `signoff --early` passes on the placed partition and on the top's synthesized netlist.

Open:
- Setup after placement is still slightly negative at both levels (worst: `ctl_advance` into the northern partitions, -0.24 ns); hold is not repaired before the clock tree.
- Top global route overflows in the 60 um west strip (22,716, trial run outside the flow), and the stacked stripes make the die 2,574 um tall, not 3:2. The outline is refit at RTL freeze.
- The bench's `scan_en` check in the `resets` run drives `scan_en` high; on a scan-stitched final netlist that shifts every flop, so gate-level runs on the final netlist are expected to need that part held to RTL and the synthesized netlist. Gate-level simulation has not been run.
- Clock trees, routing, GDS, the full `signoff run` in both modes, the scan shift simulation, the four-state simulation, flat timing and the grid's current density: not run yet.
- Cells per partition are about twice the plan's estimate (see `runs/trial_synthesis.rst`).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Yosys with `read_slang`, SymbiYosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, release check, `signoff run --only lock,design,bench` on both levels, the partition through placement, `signoff run --early` on both levels, and the floorplan and scan target check with its own failure on a spoiled copy |
| `make bench` | every run of the top-level bench on the RTL |
| `make unit`, `make formal` | the unit benches of the heap, partition and AHB slave, and the slot-table proof |
| `make part-place`, `make part-abstract`, `make top-place` | the flow stages of each level |
