# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_readme.png)

The routed top `top_final_15`: the four partitions stacked in the middle, the west stage and clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, registers and AHB slave in the north strip.

## Release 1.0

Release 1.0 is commit bdede7a.
One `make signoff` from a clean checkout of it (`make_signoff_7`, `runs/make_signoff.rst`) built both levels and their views, ran `signoff run --release` on each, and ended in `SIGNOFF PASS tkx_part: 32 passed` and `SIGNOFF PASS tkx_top: 33 passed`, with every own check passing and its planted fault caught.
There is no pending list.
The views are in `views/` and the checksums of the large ones in `runs/release_1.0.rst`; the integration notes are `doc/integration.rst`.
Every figure below comes from `make_signoff_7` unless its run is named.
Later commits change documents and records, and de538d9 tidies the views script and two own-check scripts with no change to their output on that run's build (`runs/release_1.0.rst`).

## Targets and results

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload`, RTL and both netlists (`gatesim`) |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload`, RTL and both netlists |
| survivor latency, largest over every run | at most 14 cycles | 12 | 12 | every bench run, RTL and both netlists (`runs/bench.rst`) |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| core clock, setup at slow | 8.474 ns | met, +0.087 ns | met, +0.061 ns | signoff `slack` |
| hold, every corner | 0 | met, +0.038 ns | met, +0.047 ns | signoff `slack` |
| routed database before the ECO, setup and hold at sign-off's scale | within 0.17 ns and 0.02 ns | met: +0.132 ns and +0.087 ns | met: -0.161 ns (2 endpoints) and +0.036 ns | the ECO stage's first line |
| slew, load, fanout, clock skew and slew | Liberty's, the SDC's, 500 ps, 150 ps | passed | passed | signoff `electrical`, `clocks` |
| outline | 1,726,000 to 1,728,500 and 9,190,000 to 9,200,000 um2 | 3,360.00 x 514.08 um | 3,713.76 x 2,475.90 um | signoff `goals` |
| partition utilization, channels | 52%, at most 40 um | 52.4% | 37.8 um | `flow/scripts/check_floorplan.tcl`, `check_outline.tcl` |
| static IR drop | 1.5% each level | 0.095% | 0.178% | signoff `ir` |
| power at typical on the workload | | 20.0 mW | 102.4 mW, partitions included | signoff `power` |
| bench, gate-level runs, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | passed | passed | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| routing, antennas, LVS, DRC | no error, no marker | passed (`drc` 667 s; the release bars leave the kit's extra rules out, and all 862 rules passed on this layout in `part_signoff_14`) | passed (`drc` 548 s, partitions black-boxed on their passing run; all 862 rules in `top_drc_full`, 2,157 s) | signoff `routing`, `antenna`, `lvs`, `drc` |
| committed views equal the built ones | | 9 files | 9 files | signoff `rebuilt` |
| top's timing models against the routed top | within 2 ps at every west, east and AHB port | | 1,796 figures, worst 1.18 ps | `scripts/check_timing_model.sh` |
| strict antenna deck | ratio 200 | no item | no item | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met: +0.061 ns setup, +0.038 ns hold; across partition edges +0.687 ns and +0.163 ns | `scripts/flat_timing.sh` |
| current density of the grid | DC limits of the technology LEF | 19.6% of Metal1's limit at worst | 35.8% of Metal1's limit at worst | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains | 18 chains | `scripts/run_scan_shift.sh` |

## Closed

- Specification, interface, review table with every serious finding's run, and integration notes (`doc/`).
- Self-checking bench with a reference model at both levels and on both netlists, with coverage, mutants, the latency bound on every east beat and the reset sweeps (`runs/bench.rst`).
- Heap slot table proved by k-induction; memory release without the 512x64 shape, with its planted fault.
- Both levels from RTL to GDS in content-hashed Tcl stages, deterministic at eight threads, with a scripted ECO as the last stage.
- Hand-off views of both levels from `make views`, the text views committed and held to the build; timing models checked against the routed top.
- Release 1.0 signed off at both levels by one `make signoff` from a clean checkout.

## Open

- The top's routed database meets the 0.17 ns pre-ECO target by only 9 ps, and the cause traced in `runs/top_route.rst` (counters behind hold cells in the north strip) is not removed.
- The setup margin at sign-off is small: +0.087 ns in the partition on `north_row_out[41]`, through a weak last stage, and +0.061 ns in the top, inside `u_merge`.
- The timing models carry no derate or clock uncertainty, so the user must apply them (`doc/integration.rst`, Views).
- Drains whose heaps hold many empty entries take about 12,000 cycles, since the merge breaks ties among empties toward the lowest partition.
- A core read cut by `rst_n` while its acknowledge is in the fabric's synchronizer returns 0, from a register being cleared asynchronously (`runs/bench.rst`).
- No run shows DR-03's hold on the backlog while `east_ready` is low, and the latency bound of 14 is not reached (at most 12 at 4 tile rows).
- Metal density and fill are checked at neither level.
- The ECO's slew mend has run only its size-up branch (`top_final_14`); the branch that buffers a pin has not run on a layout.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, release check, reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement and the top's synthesis on the committed partition views, each with `signoff run --early`, and the floorplan and scan checks with their planted faults; 12 minutes at eight threads for `.ci/run` on a clean clone of bdede7a, since the partition is no longer routed for the top |
| `make signoff` | both levels and their views from the sources, `signoff run --release` at both levels, and every own check with its planted fault (`scripts/signoff_checks.sh`); 1 hour 34 minutes at eight threads in `make_signoff_7` |
| `make views` | both levels to GDS, and their LEF, Liberty per corner and SDC per mode under `build/<level>/abstract`, with `build/views.sha256` |
| `make bench`, `make unit`, `make formal` | the top-level bench on the RTL, the unit benches, the slot-table proof |
| `make part-final`, `make top-final` and the stages before them | one level's flow up to a stage (`flow/flow.mk`) |
