# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_final_21.png)

The routed top `top_final_21`, which `make_signoff_12` rebuilt bit for bit: the four partitions stacked in the middle, the west stage and clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, counters, registers and AHB slave in the north strip.

## Release 1.2

Release 1.2 is commit 9388c7a.
One `make signoff` from a clean checkout of it (`make_signoff_12`, `runs/make_signoff.rst`) built both levels and their views, ran `signoff run --release` on each, and ended in `SIGNOFF PASS tkx_part: 32 passed` and `SIGNOFF PASS tkx_top: 33 passed`. Every own check passed (24 of 24) and caught its planted faults.
The views are in `views/`, the checksums of the large ones and the changes since release 1.1 in `runs/release_1.2.rst`, and the integration notes in `doc/integration.rst`.
Every figure below comes from `make_signoff_12` unless its run is named. The commits after 9388c7a change records and documents, and three clean-ups of scripts with the same results: the proof scripts share their opening steps (`proof_start`), the STA scripts share `read_parasitics`, and `model_arcs.tcl` lost a dead line, with both levels' views written again equal to the committed ones to the byte.

Changes since release 1.1 (commit a6259e0):

- Every timing view of both levels is right for setup and hold at its corner: each output has three timing groups, the longest path's and the shortest path's rise and fall, each timed on the extracted layout (`runs/timing_model/README.rst`, `timing_model_7`).
- The partition's layout and every other view of it are release 1.1's to the byte; only its three Liberty views changed.
- The top is built again from synthesis on those views (`top_final_21`): setup +0.476 ns before its ECO and at sign-off, against +0.480 ns, and hold +0.083 ns.
- The timing-model check holds both sides of each corner at both levels, fails on release 1.1's views (752 and 16 figures), and catches a second planted fault on the shortest-path side.
- Hold at the partitions' row inputs now reads +0.540 ns at fast through the views, where release 1.1's views read +1.026 ns; flat timing reads +0.478 ns (`row_hold_1`).
- The mutant bar reads: every survivor is caught by a test, or proved in CI to change no output, with a fault mode. The partition's controls 93 and 103 are now proved (`scripts/run_control_mutant_proof.sh`), so every survivor at both levels is caught by a test or proved.

Release 1.1 (a6259e0, `make_signoff_10`) and release 1.0 (bdede7a, `make_signoff_7`) are described in `runs/release_1.1.rst` and `runs/release_1.0.rst`.

## Targets and results

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload`, RTL and both netlists (`gatesim`) |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload`, RTL and both netlists |
| survivor latency, largest over every run | at most 14 cycles | 12 | 12 | every bench run, RTL and both netlists (`runs/bench.rst`) |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| drain at a segment end | 108 + 6 (max e_k + sum n_k) cycles, every drain | met in every run, smallest margin 56 cycles | the same | every bench run (`bench_2`, `runs/bench.rst`) |
| core clock, setup at slow | 8.474 ns | met, +0.087 ns | met, +0.476 ns (release 1.1: +0.480 ns) | signoff `slack` |
| hold, every corner | 0 | met, +0.038 ns | met, +0.083 ns | signoff `slack` |
| routed database before the ECO, setup and hold at sign-off's scale | within 0.10 ns and 0.02 ns, no counter failing | met: +0.132 ns and +0.087 ns | met: +0.476 ns and +0.084 ns, nothing failing | the ECO stage's first line |
| slew, load, fanout, clock skew and slew | Liberty's, the SDC's, 500 ps, 150 ps | passed | passed | signoff `electrical`, `clocks` |
| outline | 1,726,000 to 1,728,500 and 9,190,000 to 9,200,000 um2 | 3,360.00 x 514.08 um | 3,713.76 x 2,475.90 um | signoff `goals` |
| partition utilization, channels | 52%, at most 40 um | 52.4% | 37.8 um | `flow/scripts/check_floorplan.tcl`, `check_outline.tcl` |
| static IR drop | 1.5% each level | 0.095% | 0.203% (VSS), 0.180% (VDD) | signoff `ir` |
| power at typical on the workload | | 20.0 mW | 102.9 mW, partitions included | signoff `power` |
| bench, gate-level runs, coverage | every run, 90% | passed | passed, 99.52% of lines and 99.42% of branches | signoff `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30 and 14 of 20, and every survivor caught by a test or proved in CI with a fault mode | 28 of 30 and 15 of 20; the seven survivors proved (`runs/bench.rst`) | 29 of 30 and 19 of 20 (release 1.0: 20 of 20); `segment_end_q` without its reset proved by `scripts/run_segment_end_proof.sh`, the segment counter's bit 11 caught by the counter unit bench (`counter_mutant_1`) | signoff `mutants`, `make ci` |
| routing, antennas, LVS, DRC | no error, no marker | passed (`drc` 734 s, release rules) | passed (`drc` 542 s, release rules, partitions black-boxed on their passing run) | signoff `routing`, `antenna`, `lvs`, `drc` |
| committed views equal the built ones | | 9 files; all but the three Liberty views equal to release 1.1's | 9 files | signoff `rebuilt` |
| timing views against the routed level, both sides of each corner | within 2 ps at every port | passed: 4,020 figures, worst 0.01 ps | passed: 3,592 figures, worst 0.01 ps | `scripts/check_timing_model.sh [--level tkx_part]` |
| strict antenna deck | ratio 200 | no item | no violation; one net at three points of ratio 200.2, tolerated up to 220 | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met: +0.325 ns setup and +0.220 ns hold at slow, +0.801 ns and +0.038 ns at fast; across partition edges +0.126 ns hold at fast | `scripts/flat_timing.sh` |
| current density of the grid | DC limits of the technology LEF | 19.6% of Metal1's limit at worst | 54.5% of Metal1's limit at worst | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains | 18 chains | `scripts/run_scan_shift.sh` |

## Closed

- Specification, interface, review table with every serious finding's run, and integration notes (`doc/`).
- Self-checking bench with a reference model at both levels and on both netlists, with coverage, mutants, the latency bound on every east beat, the drain bound on every drain, DR-03's backlog phases and the reset sweeps (`runs/bench.rst`).
- Heap slot table proved by k-induction; memory release without the 512x64 shape, with its planted fault.
- Every mutant survivor at both levels answered under the bar of release 1.2. At the partition, two are caught by checks in the `resets` and `burst` runs and seven are proved on their own modules not to change an output, the last two (controls 93 and 103) by `scripts/run_control_mutant_proof.sh`. At the top, `segment_end_q` without its reset is proved by `scripts/run_segment_end_proof.sh`, so the top's 19 of 20 in control logic, below release 1.0's 20 of 20, meets the bar. Each proof runs in CI with a fault mode that must fail (`runs/bench.rst`, `survivors_1`, `control_mutants_1`).
- Timing views of both levels right for setup and hold at every corner, within 2 ps of the routed level at every port on both sides (`runs/timing_model/README.rst`, `timing_model_7` to `timing_model_9`).
- Both levels from RTL to GDS in content-hashed Tcl stages, deterministic at eight threads, with a scripted ECO as the last stage; GDS and SPEF written without a write time (`runs/reproducible_views.rst`).
- The north strip's counters mended at the cause: split counters in a region of their own and no useful skew on their events (`runs/top_route.rst`).
- The ECO's slew-mend buffer branch run on a layout, and its two faults mended; its stop on a driver's own pin fired through the ECO stage on a spoiled routed top (`runs/eco_slew_trial.rst`, `eco_slew_trial_1` and `eco_slew_trial_3`).
- Hand-off views of both levels from `make views`, the text views committed and held to the build.
- Release 1.0 (bdede7a), release 1.1 (a6259e0) and release 1.2 (9388c7a) signed off at both levels, each by one `make signoff` from a clean checkout.

## Open

The first item also stands as a project row in `signoff/pending`, which `make_signoff_12`'s release runs read.

- The block holds no fill, so it breaks the kit's minimum densities on every layer but GatPoly (the kit's density deck run alone, `runs/density.rst`); fill is left to the chip. No maximum or slit rule is broken. `signoff` itself does not check density.
- The partition's setup margin at sign-off is small: +0.087 ns on `north_row_out[41]`, through a weak last stage.
- The timing models carry no derate or clock uncertainty, so the user must apply them (`doc/integration.rst`, Views). Through the partition's views the top reads hold at the row inputs 44 to 91 ps above flat timing at fast, which is that derate (`timing_model_9`).
- The views keep each output's early arrival in timing groups of their own. OpenSTA, which `signoff` and the flow use, keeps them apart; another reader may not, and no other reader was tried.
- The views' transition tables are `write_timing_model`'s, from the longest path, and no check compares them.
- A core read cut by `rst_n` while its acknowledge is in the fabric's synchronizer returns 0, from a register being cleared asynchronously (`runs/bench.rst`).
- The latency bound of 14 is not reached (at most 12 at 4 tile rows).
- `signoff`'s own mutant check still counts the proved survivors, so its scores stay 28 of 30 and 15 of 20 at the partition and 29 of 30 and 19 of 20 at the top. Two of the partition's survivors would be real faults in other instances (rank bit 10 in `u_part2` and `u_part3`, the held index at heap levels 4 and 6), where `signoff` draws none; with the change put in every instance the bench fails (`runs/bench.rst`, `survivors_2`). Why `signoff` did not set aside control 103, whose change `[[inserted]]` holds off, was not looked into.
- The partition keeps release 1.0's ECO, whose clock split moved 8 of the 10 loads it chose, since two names with escaped brackets were not found; the net was left within its fanout limit. The mended split runs at the top only.
- The slew mend takes its list of misses once and times no pin again before acting, so after buffering a load it can stop on a driver's pin that is no longer over its limit (`eco_slew_trial_3`, `runs/eco_slew_trial.rst`).
- The top's scan script keeps a synchronizer's first stage off a chain's end by its name (`stage1`, `stages[0]`) and moves it back one place only, and the partition's script has no such guard. A test by structure in the shared `stitch_chain` would serve both levels, but it reruns the partition from placement, so it waits for the next rebuild of the partition.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, the proofs behind mutants that no run can catch (`segment_end_q` at the top, the survivor slots, the heap and controls 93 and 103 at the partition), each with its planted faults, release check, reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement and the top's synthesis on the committed partition views, each with `signoff run --early`, and the floorplan and scan checks with their planted faults; about 23 minutes for `.ci/run` on clean clones of 9388c7a, release 1.2, of 914d99d and of d183d5c, after the script clean-ups (27 of 27 passed in each; only documents changed after d183d5c), since the partition is not routed for the top |
| `make signoff` | both levels and their views from the sources, `signoff run --release` at both levels, and every own check with its planted fault (`scripts/signoff_checks.sh`); 1 hour 38 minutes at eight threads in `make_signoff_12`, beside a CI run for its first half hour |
| `make views` | both levels to GDS, and their LEF, Liberty per corner and SDC per mode under `build/<level>/abstract`, with `build/views.sha256` |
| `make bench`, `make unit`, `make formal` | the top-level bench on the RTL, the unit benches, the slot-table proof and the mutant proofs |
| `make part-final`, `make top-final` and the stages before them | one level's flow up to a stage (`flow/flow.mk`) |
