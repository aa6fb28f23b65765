# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_final_20.png)

The routed top `top_final_20`, which `make_signoff_9` and `make_signoff_10` rebuilt bit for bit: the four partitions stacked in the middle, the west stage and clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, counters, registers and AHB slave in the north strip.

## Release 1.1

Release 1.1 is commit a6259e0.
One `make signoff` from a clean checkout of it (`make_signoff_10`, `runs/make_signoff.rst`) built both levels and their views, ran `signoff run --release` on each, and ended in `SIGNOFF PASS tkx_part: 32 passed` and `SIGNOFF PASS tkx_top: 33 passed`. Every own check passed (22 of 22) and caught its planted fault.
Commit 5f4b3b0 was first named release 1.1 (`make_signoff_9`), but the top's timing-model check failed there on one figure at 2.00 ps, so it is withdrawn. Its layouts, netlists, SPEF and GDS are the same as a6259e0's; only the top's three Liberty models differ.
The views are in `views/`, the checksums of the large ones and the changes since release 1.0 in `runs/release_1.1.rst`, and the integration notes in `doc/integration.rst`.
Every figure below comes from `make_signoff_10` unless its run is named. The commits after a6259e0 add the own proof of the `segment_end_q` survivor (`scripts/run_segment_end_proof.sh`), the timing-model check at the partition's level with a trial of its fix (`timing_model_5` and `timing_model_6`), a trial of the ECO's stop on a driver's own pin (`eco_slew_trial_3`), two bench checks and two proofs that answer the partition's mutant survivors (`survivors_1`), records and new wording of the rows in `signoff/pending`, and change no source of the design, flow or views.
The partition's timing-model check, added after the release and not among `make_signoff_10`'s 22, fails on release 1.1's partition views (see Open). `make_signoff_11`, from a clean checkout of 06731bd, rebuilt every view of `make_signoff_10` to the byte, ended in `SIGNOFF PASS` at both levels and passed 23 of its 24 own checks, the partition's timing-model check failing as expected.

Changes since release 1.0 (commit bdede7a):

- The merge gives equal heads to the fullest head buffer, so drains with empty entries take 3,086 to 3,725 cycles instead of 11,500 to 12,300, with the readout buffers' words unchanged.
- The specification bounds every drain, and the bench asserts the bound on every drain, with empty, sparse and uneven segments and DR-03's backlog phases.
- `SEGMENTS` and `DRAIN_CYCLES` take their values one cycle after the merge ends.
- The core registers' counters carry into their upper half a cycle late and sit together east of the readout buffers, so the routed top meets setup before its ECO by +0.480 ns, where it missed by 0.161 ns, and at sign-off by +0.480 ns, against +0.061 ns.
- The ECO splits an overloaded clock net into groups of the fanout limit, and its slew mend places a buffer at the pin and stops on a driver's own pin.
- The top's timing models time every clock-to-output arc on the extracted layout, where `write_timing_model`'s lumped tables left out the output wire's resistance times the load.
- The GDS and SPEF are written without a write time, so a rebuild gives the same bytes.
- The top's `hclk` scan chain no longer ends on the fabric reset synchronizer's first stage, which failed `crossings` in `make_signoff_8`.
- The partition is unchanged: its netlists, database, DEF and views are release 1.0's to the byte.

## Targets and results

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload`, RTL and both netlists (`gatesim`) |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload`, RTL and both netlists |
| survivor latency, largest over every run | at most 14 cycles | 12 | 12 | every bench run, RTL and both netlists (`runs/bench.rst`) |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| drain at a segment end | 108 + 6 (max e_k + sum n_k) cycles, every drain | met in every run, smallest margin 56 cycles | the same | every bench run (`bench_2`, `runs/bench.rst`) |
| core clock, setup at slow | 8.474 ns | met, +0.087 ns | met, +0.480 ns | signoff `slack` |
| hold, every corner | 0 | met, +0.038 ns | met, +0.071 ns | signoff `slack` |
| routed database before the ECO, setup and hold at sign-off's scale | within 0.10 ns and 0.02 ns, no counter failing | met: +0.132 ns and +0.087 ns | met: +0.480 ns and +0.076 ns, nothing failing | the ECO stage's first line |
| slew, load, fanout, clock skew and slew | Liberty's, the SDC's, 500 ps, 150 ps | passed | passed | signoff `electrical`, `clocks` |
| outline | 1,726,000 to 1,728,500 and 9,190,000 to 9,200,000 um2 | 3,360.00 x 514.08 um | 3,713.76 x 2,475.90 um | signoff `goals` |
| partition utilization, channels | 52%, at most 40 um | 52.4% | 37.8 um | `flow/scripts/check_floorplan.tcl`, `check_outline.tcl` |
| static IR drop | 1.5% each level | 0.095% | 0.298% | signoff `ir` |
| power at typical on the workload | | 20.0 mW | 103.0 mW, partitions included | signoff `power` |
| bench, gate-level runs, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | passed, mutants 27 of 30 and 14 of 20 (with the bench's two checks added after the release, 28 of 30 and 15 of 20, `survivors_1`) | passed, mutants 29 of 30 and 19 of 20 (release 1.0: 20 of 20; the survivor is proved to change no output by `scripts/run_segment_end_proof.sh`) | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| routing, antennas, LVS, DRC | no error, no marker | passed (`drc` 737 s; the release bars leave the kit's extra rules out, and all 862 rules passed on this layout in `part_signoff_14`) | passed (`drc` 694 s, release rules, partitions black-boxed on their passing run) | signoff `routing`, `antenna`, `lvs`, `drc` |
| committed views equal the built ones | | 9 files, equal to release 1.0's | 9 files | signoff `rebuilt` |
| timing models against the routed level | within 2 ps at every port (the top: every west, east and AHB port) | failed: 376 of 2,010 figures, the edge rows' fast clock-to-output minimum up to 696 ps late (`timing_model_5`, after the release) | passed: 1,796 figures, worst 0.27 ps (`make_signoff_9`'s models: 1 outside at 2.00 ps) | `scripts/check_timing_model.sh [--level tkx_part]` |
| strict antenna deck | ratio 200 | no item | no item | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met: +0.325 ns setup, +0.038 ns hold; across partition edges +0.577 ns and +0.139 ns | `scripts/flat_timing.sh` |
| current density of the grid | DC limits of the technology LEF | 19.6% of Metal1's limit at worst | 61.4% of Metal1's limit at worst | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains | 18 chains | `scripts/run_scan_shift.sh` |

## Closed

- Specification, interface, review table with every serious finding's run, and integration notes (`doc/`).
- Self-checking bench with a reference model at both levels and on both netlists, with coverage, mutants, the latency bound on every east beat, the drain bound on every drain, DR-03's backlog phases and the reset sweeps (`runs/bench.rst`).
- Heap slot table proved by k-induction; memory release without the 512x64 shape, with its planted fault.
- Every survivor of the partition's mutant draw answered: two caught by new checks in the `resets` and `burst` runs, seven proved on their own modules not to change an output, under input rules that the bench's assertions check or that were read, the last two (controls 93 and 103) by `scripts/run_control_mutant_proof.sh` (`runs/bench.rst`, `survivors_1`).
- The top's timing models within 2 ps of the routed top at every port, with their clock arcs timed on the extracted layout (`runs/timing_model/README.rst`, `timing_model_4`).
- Both levels from RTL to GDS in content-hashed Tcl stages, deterministic at eight threads, with a scripted ECO as the last stage; GDS and SPEF written without a write time (`runs/reproducible_views.rst`).
- The north strip's counters mended at the cause: split counters in a region of their own and no useful skew on their events (`runs/top_route.rst`).
- The ECO's slew-mend buffer branch run on a layout, and its two faults mended; its stop on a driver's own pin fired through the ECO stage on a spoiled routed top (`runs/eco_slew_trial.rst`, `eco_slew_trial_1` and `eco_slew_trial_3`).
- Hand-off views of both levels from `make views`, the text views committed and held to the build.
- Release 1.0 (bdede7a) and release 1.1 (a6259e0) signed off at both levels, each by one `make signoff` from a clean checkout, release 1.1 with every own check passing.

## Open

The first three items also stand as project rows in `signoff/pending`. `make_signoff_10`'s release runs read the first two; the third was added after it.

- The top's mutant score in control logic is 19 of 20, below release 1.0's 20 of 20. The survivor, `segment_end_q` without its reset, is not caught by any bench because it changes no output: `scripts/run_segment_end_proof.sh` proves that for `u_registers` under two rules on its inputs, each proved on the block that drives it, but `signoff`'s own proof of 20 s does not settle it, so it counts as a survivor there (`runs/bench.rst`). A bench cannot raise the score, and the design and the draw stay as they are.
- The block holds no fill, so it breaks the kit's minimum densities on every layer but GatPoly (the kit's density deck run alone, `runs/density.rst`); fill is left to the chip. No maximum or slit rule is broken. `signoff` itself does not check density.
- The partition's timing views are wrong for hold at its edge rows. They keep `write_timing_model`'s clock arcs, one table an arc from the longest path, so that the views stay release 1.0's. Each edge-row bit is a column multiplexer whose shortest path, from a data register, arrives up to 0.70 ns before its longest, through the column select, so the fast view gives `north_row_out` and `south_row_out` up to 696 ps late, and the partition's timing-model check fails on 376 of 2,010 figures (`timing_model_5`, `runs/timing_model/README.rst`). The top was signed off through these views, so its hold at the partitions' row inputs was read about 0.48 ns optimistically: +1.026 ns where a trial of the fix, the top's retiming of every clock arc switched on for the partition in a scratch tree, reads +0.542 ns (`timing_model_6`, `scripts/trial_part_model_retime.sh`). No path misses hold: flat timing of release 1.1 read +0.139 ns across the partitions' edges. With the trial views in place, `signoff run --only timing` on the release top passed its eight groups with the release's figures. The fix changes the partition's views, and through them the top's build, so it waits for a release of its own. Every view holds one table an arc, so hold read at the slow corner through a slow view is optimistic where the paths differ, by up to 1.63 ns at the partition's edge rows and 291 ps at the top's `west_ready`, whatever the tables; the check's report shows those figures outside its verdict, and flat timing read +0.187 ns hold at slow.
- The partition's setup margin at sign-off is small: +0.087 ns on `north_row_out[41]`, through a weak last stage.
- The timing models carry no derate or clock uncertainty, so the user must apply them (`doc/integration.rst`, Views).
- A core read cut by `rst_n` while its acknowledge is in the fabric's synchronizer returns 0, from a register being cleared asynchronously (`runs/bench.rst`).
- The latency bound of 14 is not reached (at most 12 at 4 tile rows).
- The partition's draw keeps seven survivors that change no output of `u_part0`, so its scores stay 28 of 30 and 15 of 20. Two of them would be real faults in other instances (rank bit 10 in `u_part2` and `u_part3`, the held index at heap levels 4 and 6), where `signoff` draws none; with the change put in every instance the bench fails (`runs/bench.rst`, `survivors_1` and `survivors_2`).
- The partition keeps release 1.0's ECO, whose clock split moved 8 of the 10 loads it chose, since two names with escaped brackets were not found; the net was left within its fanout limit. The mended split runs at the top only.
- The slew mend takes its list of misses once and times no pin again before acting, so after buffering a load it can stop on a driver's pin that is no longer over its limit (`eco_slew_trial_3`, `runs/eco_slew_trial.rst`).
- The top's scan script keeps a synchronizer's first stage off a chain's end by its name (`stage1`, `stages[0]`) and moves it back one place only, and the partition's script has no such guard. A test by structure in the shared `stitch_chain` would serve both levels, but it reruns the partition from placement, so it waits for the next rebuild.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, the proofs behind mutants that no run can catch (`segment_end_q` at the top, the survivor slots, the heap and controls 93 and 103 at the partition), each with its planted faults, release check, reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement and the top's synthesis on the committed partition views, each with `signoff run --early`, and the floorplan and scan checks with their planted faults; about 23 minutes for `.ci/run` on a clean clone of e1c5cd6 (25 of 25 passed; only documents changed after it), since the partition is not routed for the top |
| `make signoff` | both levels and their views from the sources, `signoff run --release` at both levels, and every own check with its planted fault (`scripts/signoff_checks.sh`); about 1 hour 50 minutes at eight threads in `make_signoff_10` and `make_signoff_11`, beside other runs; it fails at head on the partition's timing-model check (see Open) |
| `make views` | both levels to GDS, and their LEF, Liberty per corner and SDC per mode under `build/<level>/abstract`, with `build/views.sha256` |
| `make bench`, `make unit`, `make formal` | the top-level bench on the RTL, the unit benches, the slot-table proof and the mutant proofs |
| `make part-final`, `make top-final` and the stages before them | one level's flow up to a stage (`flow/flow.mk`) |
