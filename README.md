# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_final_22.png)

The routed top `top_final_22`, which `make_signoff_13` rebuilt bit for bit: the four partitions stacked in the middle, the west stage and clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, counters, registers and AHB slave in the north strip.

## Release 1.3

Release 1.3 is commit 847ce09, and it is not yet signed off at the top.
One `make signoff` from a clean checkout of it (`make_signoff_13`, `runs/make_signoff.rst`) built both levels and their views bit for bit as `part_final_11` and `top_final_22`, and ended the partition's `signoff run --release` in `SIGNOFF PASS tkx_part: 32 passed`.
The top's `signoff run --release` had passed 28 checks, `lvs`, `slack`, `ir` and `mutants` among them, when the session ended with its `drc` still in the kit's density deck (at M2Fil.h after 21 minutes, where the deck alone on the same GDS took 595 s in all, `density_6`), so the top's verdict and the top's current density check were not reached; `flat_timing.sh` passed on its build when run by hand afterwards (`flat_timing_9`).
Every own check that ran passed and caught its planted faults: scan shift, floorplan and outline, strict antenna at both levels (no violation at the top), timing models at both levels, fill timing, view supplies, reset simulation.
The views are in `views/`, the checksums of the large ones and the changes since release 1.2 in `runs/release_1.3.rst`, and the integration notes in `doc/integration.rst`.
Every figure below comes from `make_signoff_13` unless its run is named; the top's figures that its unfinished sign-off would give come from `fill_timing_2`, whose figures without fill read sign-off within 3 ps. The commits after 847ce09 change records and documents, and one clean-up of scripts with the same results (aee9c63: the STA scripts share their report procedures in `sta_capture.tcl`).

Changes since release 1.2 (commit 9388c7a):

- Both levels are filled on their GDS by a flow stage (`flow/scripts/fill.py`): Activ, GatPoly, Metal1 to Metal5 and TopMetal1 in each partition, and the same with TopMetal2 in the top cell, which also fills TopMetal2 over the partitions between its straps (`runs/density.rst`).
- The rows are filled with decap cells first, which brought Activ from 33.2% and 34.5% with every free spot outside the cells filled to 41.3% and 42.4%. Both levels are rerouted from the routing stage; placement and the clock tree are release 1.2's.
- The kit's density rules are judged by `signoff` at the top, on the merged GDS with the partitions and their fill inside (`[decks] density = true`), and every global and window rule holds. The partition's own sign-off leaves density out, since on its own it breaks TM2.c (it draws no TopMetal2, which the top owns), and a partition whose drc fails would not be a verified black box at the top.
- The block's timing holds the fill as a bound, since no extraction sees fill that lies in the GDS alone: `scripts/fill_timing.sh` times both levels at every corner and flat with the fill held at ground in OpenRCX, which bounds each net's capacitance from above, and meets setup and hold everywhere (`runs/fill_timing.rst`, `fill_timing_2`). That bound stands in for an extraction that sees the fill.
- The partition's ECO buffers each gate that drives an output port's buffer with over 0.3 ns of slew, since the fill bound had taken `north_row_out[41]` to -0.034 ns (`fill_timing_1`); the port now reads +0.258 ns, and +0.174 ns with the fill bound.
- Each Liberty view's area is the LEF's footprint, each has `pg_pin` VDD and VSS with every signal pin's related supplies, and each carries the layout's leakage at its corner. `scripts/check_view_supply.sh` holds this and fails every item on release 1.2's views.

Release 1.2 (9388c7a, `make_signoff_12`), release 1.1 (a6259e0, `make_signoff_10`) and release 1.0 (bdede7a, `make_signoff_7`) are described in `runs/release_1.2.rst`, `runs/release_1.1.rst` and `runs/release_1.0.rst`.

## Targets and results

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload`, RTL and both netlists (`gatesim`) |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload`, RTL and both netlists |
| survivor latency, largest over every run | at most 14 cycles | 12 | 12 | every bench run, RTL and both netlists (`runs/bench.rst`) |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| drain at a segment end | 108 + 6 (b + max e_k + sum n_k) cycles, every drain | met in every run, smallest margin 56 cycles | the same | every bench run (`bench_2`, `runs/bench.rst`) |
| core clock, setup at slow | 8.474 ns | met, +0.187 ns (release 1.2: +0.087 ns) | met, +0.476 ns (`fill_timing_2`) | signoff `slack` |
| hold, every corner | 0 | met, +0.018 ns (release 1.2: +0.038 ns) | met, +0.075 ns (`fill_timing_2`) | signoff `slack` |
| routed database before the ECO, setup and hold at sign-off's scale | within 0.10 ns and 0.02 ns, no counter failing | met: +0.132 ns and +0.087 ns | met: +0.476 ns and +0.081 ns, nothing failing | the ECO stage's first line |
| slew, load, fanout, clock skew and slew | Liberty's, the SDC's, 500 ps, 150 ps | passed | passed | signoff `electrical`, `clocks` |
| outline | 1,726,000 to 1,728,500 and 9,190,000 to 9,200,000 um2 | 3,360.00 x 514.08 um | 3,713.76 x 2,475.90 um | signoff `goals` |
| partition utilization, channels | 52%, at most 40 um | 52.4% | 37.8 um | `flow/scripts/check_floorplan.tcl`, `check_outline.tcl` |
| static IR drop | 1.5% each level | 0.141% (VDD), 0.071% (VSS) | 0.20% (VSS), 0.18% (VDD), from the `ir` check's log | signoff `ir` |
| power at typical on the workload | | 20.0 mW | not recorded (the top's run did not finish), partitions included | signoff `power` |
| bench, gate-level runs, coverage | every run, 90% | passed | passed, 99.52% of lines and 99.42% of branches | signoff `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30 and 14 of 20, and every survivor caught by a test or proved in CI with a fault mode | 28 of 30 and 15 of 20; the seven survivors proved (`runs/bench.rst`) | 29 of 30 and 19 of 20 (release 1.0: 20 of 20); `segment_end_q` without its reset proved by `scripts/run_segment_end_proof.sh`, the segment counter's bit 11 caught by the counter unit bench (`counter_mutant_1`) | signoff `mutants`, `make ci` |
| routing, antennas, LVS, DRC | no error, no marker | passed (`drc` 1,133 s, release rules, density left out) | `routing`, `antenna` and `lvs` passed (partitions black-boxed on their passing run); `drc` did not finish | signoff `routing`, `antenna`, `lvs`, `drc` |
| committed views equal the built ones | | 9 files | 9 files | signoff `rebuilt` |
| timing views against the routed level, both sides of each corner | within 2 ps at every port | passed: 4,020 figures, worst 0.01 ps | passed: 3,592 figures, worst 0.01 ps | `scripts/check_timing_model.sh [--level tkx_part]` |
| strict antenna deck | ratio 200 | no item | no item (release 1.2: one net at ratio 200.2) | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met on `make_signoff_13`'s netlists and extraction, run by hand after it (`flat_timing_9`): +0.336 ns setup and +0.223 ns hold at slow, +0.801 ns and +0.018 ns at fast, +0.127 ns hold across the partitions' edges; with the fill bound +0.140 ns and +0.011 ns (`fill_timing_2`) | `scripts/flat_timing.sh`, `scripts/fill_timing.sh` |
| current density of the grid | DC limits of the technology LEF | 27.5% of Metal1's limit at worst (release 1.2: 19.6%) | not run in `make_signoff_13` (release 1.2: 54.5% of Metal1's limit) | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains | 18 chains | `scripts/run_scan_shift.sh` |
| the kit's density rules, filled GDS | every global and 800 um window rule | every rule but TM2.c alone (the partition draws no TopMetal2); Activ 41.28% (`density_5`) | every rule met, in `signoff`'s drc (Activ 42.35%, TopMetal2 35.32%, `density_6`) | signoff `drc` at the top, `runs/density.rst` |
| setup and hold with the fill's capacitance as a bound | no negative slack, fill adding at least 1% | met: +0.099 ns setup at slow, +0.011 ns hold at fast | met: +0.342 ns and +0.092 ns; flat +0.140 ns and +0.011 ns | `scripts/fill_timing.sh` (`fill_timing_2`) |
| supplies, footprint and leakage in the Liberty views | the LEF's area, `pg_pin` VDD and VSS, the layout's leakage | passed at every corner | passed at every corner | `scripts/check_view_supply.sh` |

## Closed

- Specification, interface, review table with every serious finding's run, and integration notes (`doc/`).
- Self-checking bench with a reference model at both levels and on both netlists, with coverage, mutants, the latency bound on every east beat, the drain bound on every drain, DR-03's backlog phases and the reset sweeps (`runs/bench.rst`).
- Heap slot table proved by k-induction; memory release without the 512x64 shape, with its planted fault.
- Every mutant survivor at both levels answered under the bar of release 1.2. At the partition, two are caught by checks in the `resets` and `burst` runs and seven are proved on their own modules not to change an output, the last two (controls 93 and 103) by `scripts/run_control_mutant_proof.sh`. At the top, `segment_end_q` without its reset is proved by `scripts/run_segment_end_proof.sh`, so the top's 19 of 20 in control logic, below release 1.0's 20 of 20, meets the bar. Each proof runs in CI with a fault mode that must fail (`runs/bench.rst`, `survivors_1`, `control_mutants_1`).
- Timing views of both levels right for setup and hold at every corner, within 2 ps of the routed level at every port on both sides (`runs/timing_model/README.rst`, `timing_model_7` to `timing_model_9`).
- Both levels from RTL to GDS in content-hashed Tcl stages, deterministic at eight threads, with a scripted ECO as the last stage; GDS and SPEF written without a write time (`runs/reproducible_views.rst`).
- The north strip's counters mended at the cause: split counters in a region of their own and no useful skew on their events (`runs/top_route.rst`).
- The ECO's slew-mend buffer branch run on a layout, and its two faults mended; its stop on a driver's own pin fired through the ECO stage on a spoiled routed top (`runs/eco_slew_trial.rst`, `eco_slew_trial_1` and `eco_slew_trial_3`).
- Hand-off views of both levels from `make views`, the text views committed and held to the build. Each Liberty view has the footprint as its area, the supply pins and the layout's leakage (`scripts/check_view_supply.sh`).
- Both levels filled on their GDS by a flow stage, with decap cells in the rows, and the kit's density rules met on the whole block: every global and window rule at the top (`runs/density.rst`, `density_6`).
- Setup and hold of both levels at every corner and flat met with the fill's capacitance held as a bound (`runs/fill_timing.rst`, `fill_timing_2`), after the partition's weak port stage was buffered at the cause.
- Release 1.0 (bdede7a), release 1.1 (a6259e0) and release 1.2 (9388c7a) signed off at both levels, each by one `make signoff` from a clean checkout. Release 1.3's partition (847ce09) is signed off under the release bars by `make_signoff_13`.

## Open

`signoff/pending` holds no row.

- Release 1.3 is not signed off at the top: `make_signoff_13`'s top run had passed 28 checks when the session ended inside its `drc`, in the kit's density deck, which runs about 8 minutes a window rule there, and flat timing and the top's current density were not reached. The next step is to run `make signoff` again on 847ce09 (or `signoff run signoff/tkx_top.toml --release` and the remaining own checks on its build) with time for the density deck.

- No extraction of the block sees its fill, which lies in the GDS alone. A bound stands in: the fill held at ground in an extraction of the project's own (`scripts/fill_timing.sh`), with which every slack is met. Activ and GatPoly fill are not extracted, and each level's extraction holds only its own top cell's fill.
- The partition's own sign-off leaves the kit's density rules out, since it draws no TopMetal2 and breaks TM2.c alone; the top's sign-off judges them on the whole block (`runs/density.rst`, `density_5`, `density_6`).
- The partition's hold margin at fast is small: +0.018 ns at sign-off and +0.011 ns with the fill bound (`fill_timing_2`), where release 1.2 had +0.038 ns.
- The top's fill takes TopMetal2 between the straps over the whole block, so the chip can no longer pass wires across it on TopMetal2 (`doc/integration.rst`, Routing layers).
- The timing models carry no derate or clock uncertainty, so the user must apply them (`doc/integration.rst`, Views). Through the partition's views the top reads hold at the row inputs 44 to 91 ps above flat timing at fast, which is that derate (`timing_model_9`).
- The views keep each output's early arrival in timing groups of their own. OpenSTA, which `signoff` and the flow use, keeps them apart; another reader may not, and no other reader was tried.
- The views' transition tables are `write_timing_model`'s, from the longest path, and no check compares them.
- `signoff`'s own mutant check still counts the proved survivors, so its scores stay 28 of 30 and 15 of 20 at the partition and 29 of 30 and 19 of 20 at the top. Two of the partition's survivors would be real faults in other instances (rank bit 10 in `u_part2` and `u_part3`, the held index at heap levels 4 and 6), where `signoff` draws none; with the change put in every instance the bench fails (`runs/bench.rst`, `survivors_2`). Why `signoff` did not set aside control 103, whose change `[[inserted]]` holds off, was not looked into.
- The partition's ECO keeps release 1.0's clock split, which moves 8 of the 10 loads it chooses, since two names with escaped brackets are not found; the net is left within its fanout limit. The partition was rerouted in release 1.3 but not placed again, and the mended split runs at the top only.
- The slew mend takes its list of misses once and times no pin again before acting, so after buffering a load it can stop on a driver's pin that is no longer over its limit (`eco_slew_trial_3`, `runs/eco_slew_trial.rst`). The port-drive buffers of release 1.3 likewise print the driver's slew and the port's slack from before the new nets are routed.
- The top's scan script keeps a synchronizer's first stage off a chain's end by its name (`stage1`, `stages[0]`) and moves it back one place only, and the partition's script has no such guard. A test by structure in the shared `stitch_chain` would serve both levels, but it reruns the partition from placement, so it waits for the next placement of the partition.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, the proofs behind mutants that no run can catch (`segment_end_q` at the top, the survivor slots, the heap and controls 93 and 103 at the partition), each with its planted faults, release check, reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement and the top's synthesis on the committed partition views, each with `signoff run --early`, and the floorplan and scan checks with their planted faults; 27 minutes for `.ci/run` on a clean clone of 847ce09, release 1.3, beside `make signoff` (27 of 27 passed), since the partition is not routed for the top |
| `make signoff` | both levels and their views from the sources, `signoff run --release` at both levels, and every own check with its planted fault (`scripts/signoff_checks.sh`); 1 hour 38 minutes at eight threads in `make_signoff_12`; `make_signoff_13` ran 3 hours 14 minutes and stopped in the top's density deck, unfinished |
| `make views` | both levels to GDS with fill, and their LEF, Liberty per corner and SDC per mode under `build/<level>/abstract`, with `build/views.sha256` |
| `make bench`, `make unit`, `make formal` | the top-level bench on the RTL, the unit benches, the slot-table proof and the mutant proofs |
| `make part-final`, `make top-final` and the stages before them | one level's flow up to a stage (`flow/flow.mk`) |
