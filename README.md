# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_final_27.png)

The routed top `top_final_27`, whose cells and wires releases 1.4 and 1.5 share (release 1.5's fill differs): the four partitions stacked in the middle, the west stage and clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, counters, registers and AHB slave in the north strip.

## Release 1.5

Release 1.5 is commit 93fa6c0, signed off by `make_signoff_15`: one `make signoff` from a clean checkout of it, in which `signoff run --release` ends in `SIGNOFF PASS tkx_part: 31 passed` (its `lock` not applicable, as the clone had no lock beside it; `signoff run --only lock` in the same clone then passed) and `SIGNOFF PASS tkx_top: 33 passed`, `signoff run --only drc`, which runs the kit's extra rules, passes at both levels, and all 34 steps of `scripts/signoff_checks.sh` pass, every planted fault caught (`runs/release_1.5.rst`, `runs/make_signoff.rst`). The figures of this README come from that run unless a row names another; after 93fa6c0 the commits change only records, the integration notes and this file.

- Both levels have release 1.4's cells, wires, netlists, extractions and views to the byte. Only the fill in each level's GDS differs: every fill piece meets the kit's filler width and space rules (MnFil.a1, MnFil.b and the rest), since the fill stage cuts out each place that the kit's width or space check flags, snapped to the 5 nm drawing grid, and opens the rest again.
- `scripts/check_fill_rules.sh` runs the fill stage on a test layout and the kit's extra rules and the main deck's filler and grid tables on the result, in CI, with two planted faults, which are also `[[fault]]` entries of `signoff/tkx_part.toml`.
- The bench's `burst` run holds the acceptance rule at its exact latency bound with `east_ready` low, and a `LATENCY_LIMIT` one short is a `[[fault]]` of `signoff/tkx_top.toml`. The RTL does not change.
- No ECO or metal-change script or patch lies outside the flow: the fill change needed none, and the flow's ECO stages run in every build.

Release 1.4 (175b590, `make_signoff_14`) is signed off at both levels, but its GDS breaks the kit's filler width and space rules, which its release runs did not run (`runs/release_1.5.rst`). Release 1.3 (847ce09, `make_signoff_13`) signed off the partition only; its top's run never finished its `drc` (`runs/release_1.3.rst`). Release 1.2 (9388c7a, `make_signoff_12`), release 1.1 (a6259e0, `make_signoff_10`) and release 1.0 (bdede7a, `make_signoff_7`) are signed off at both levels and described in `runs/release_1.2.rst`, `runs/release_1.1.rst` and `runs/release_1.0.rst`; release 1.4 in `runs/release_1.4.rst`.

## Targets and results

The table gives release 1.5's figures, from `make_signoff_15` on commit 93fa6c0 (`runs/release_1.5.rst`). Both levels' cells, wires and extractions are release 1.4's to the byte, and the partition's are release 1.3's.

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload`, RTL and both netlists (`gatesim`) |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload`, RTL and both netlists |
| survivor latency, largest over every run | at most 14 cycles | 12 | 12 | every bench run, RTL and both netlists (`runs/bench.rst`) |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| drain at a segment end | 108 + 6 (b + max e_k + sum n_k) cycles, every drain | met in every run, smallest margin 56 cycles, with b taken as 0 | the same | every bench run (`bench_2`, `runs/bench.rst`) |
| core clock, setup at slow | 8.474 ns | met, +0.187 ns | met, +0.365 ns (release 1.3: +0.476 ns) | signoff `slack` |
| hold, every corner | 0 | met, +0.018 ns | met, +0.031 ns | signoff `slack` |
| routed database before the ECO, setup and hold at sign-off's scale | within 0.10 ns and 0.02 ns, no counter failing | met: +0.132 ns and +0.087 ns | missed: -0.709 ns, 22 endpoints failing, which the ECO mended to +0.365 ns | the ECO stage's first line |
| slew, load, fanout, clock skew and slew | Liberty's, the SDC's, 500 ps, 150 ps | passed | passed | signoff `electrical`, `clocks` |
| outline | 1,726,000 to 1,728,500 and 9,190,000 to 9,200,000 um2 | 3,360.00 x 514.08 um | 3,713.76 x 2,475.90 um | signoff `goals` |
| partition utilization, channels | 52%, at most 40 um | 52.4% | 37.8 um | `flow/scripts/check_floorplan.tcl`, `check_outline.tcl` |
| static IR drop | 1.5% each level | 0.141% (VDD), 0.071% (VSS) | 0.33% (VDD), 0.28% (VSS), from the `ir` check's logs | signoff `ir` |
| power at typical on the workload | | 20.0 mW | 103.72 mW, partitions included | signoff `power` |
| bench, gate-level runs, coverage | every run, 90% | passed | passed, 99.53% of lines and 99.44% of branches | signoff `bench`, `gatesim`, `coverage` |
| mutants | 26 of 30 and 14 of 20, and every survivor caught by a test or proved in CI with a fault mode | 28 of 30 and 15 of 20; the seven survivors proved (`runs/bench.rst`) | 29 of 30 and 19 of 20 (release 1.0: 20 of 20); `segment_end_q` without its reset proved by `scripts/run_segment_end_proof.sh`, the segment counter's bit 11 caught by the counter unit bench (`counter_mutant_1`) | signoff `mutants`, `make ci` |
| routing, antennas, LVS, DRC | no error, no marker | passed (`drc` with release rules, density left out) | passed (partitions black-boxed on their passing run; `drc` with the density deck) | signoff `routing`, `antenna`, `lvs`, `drc` |
| the kit's extra DRC rules, the filler width and space among them | no marker | passed | passed (partitions black-boxed; with the density deck) | `signoff run --only drc` in `make signoff` |
| committed views equal the built ones | | 9 files | 9 files | signoff `rebuilt` |
| timing views against the routed level, both sides of each corner | within 2 ps at every port | passed: 4,020 figures, worst 0.01 ps | passed: 3,592 figures, worst 0.01 ps | `scripts/check_timing_model.sh [--level tkx_part]` |
| strict antenna deck | ratio 200 | no item | no item | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met: +0.336 ns setup at slow, +0.018 ns hold at fast, +0.145 ns hold across the partitions' edges | `scripts/flat_timing.sh` |
| current density of the grid | DC limits of the technology LEF | 27.46% of Metal1's limit at worst | 95.56% of Metal1's limit at worst, a pin-to-rail link judged at Metal1's narrowest width; 63.69% on drawn shapes | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains | 18 chains | `scripts/run_scan_shift.sh` |
| the kit's density rules, filled GDS | every global and 800 um window rule | every rule but TM2.c alone (the partition draws no TopMetal2); Activ 41.28% (`density_5`) | every rule met, in `signoff`'s drc | signoff `drc` at the top, `runs/density.rst` |
| setup and hold with the fill's capacitance as a bound | no negative slack, fill adding at least 1% | met: +0.100 ns setup at slow, +0.011 ns hold at fast | met: +0.037 ns and +0.020 ns; flat +0.037 ns and +0.011 ns | `scripts/fill_timing.sh` |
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
- Setup and hold of both levels at every corner and flat met with the fill's capacitance held as a bound (`runs/fill_timing.rst`, `fill_timing_2`, `fill_timing_3`), after the partition's weak port stage was buffered at the cause and the top's ECO given a setup target that covers the fill.
- Release 1.0 (bdede7a), release 1.1 (a6259e0), release 1.2 (9388c7a), release 1.4 (175b590) and release 1.5 (93fa6c0) signed off at both levels, each by one `make signoff` from a clean checkout (`make_signoff_15` for release 1.5). Release 1.3's partition (847ce09) is signed off under the release bars by `make_signoff_13`; its top never finished its `drc`.
- The fill of both levels meets the kit's filler width and space rules: `make signoff` runs `signoff`'s drc with the kit's extra rules at both levels (`make_signoff_15`: no marker), and `scripts/check_fill_rules.sh` with its two planted faults runs in CI.
- The AHB slave serves every address phase that the bus completes after `hresetn` rises, also on a bus with other slaves, and the core's read data stays stable for the fabric through a core reset. Each has a bench test that fails on release 1.3's RTL, passes on the RTL and on the top's synthesized and final netlists (`gatesim` of `top_signoff_25`), and a planted fault (`runs/bench.rst`, `bench_3`).
- The drain bound counts the survivors still owed to a heap at `west_last`, and the specification and interface state eleven behaviours at the ports and registers that they had left open.
- Tie cells are placed beside their loads at the top, which the exclusive regions had kept away from them (`runs/top_route.rst`).
- The grid's current density check reads both levels' layouts again, telling the solver's pin-to-rail links from stray segments, with a planted fault of a moved layout (`runs/own_checks.rst`, `current_density_1`).

## Open

`signoff/pending` holds no row.

- `signoff`'s release run leaves the kit's extra rule deck out at a level of over 10,000 cells, so the release verdicts `SIGNOFF PASS` do not cover the filler width and space rules. `make signoff` judges them with `signoff run --only drc` at both levels, whose verdict is `SIGNOFF PARTIAL`, and its step passes only on the `PASS  drc` line.
- The top's drc takes the partitions as black boxes, so `signoff` does not judge the filler space between the top cell's fill and the partitions' fill. The fill keeps at least 1 um there by construction, and `filler_rules_1` on the flattened top found no marker.

- The top's setup margin with the fill bound is small: +0.037 ns at slow, on the merge, where release 1.3's top kept +0.342 ns.
- The top ECO's setup target of 0.35 ns was chosen from `scripts/fill_timing.sh`'s result on `top_final_26` (the fill's cost of up to 0.32 ns), and the same check then judged `top_final_27`; no other layout was tried with it.
- The current density check finds a layout other than the one solved by segments with an end off every shape of their net. A layout moved along the rows, whose links and rail segments would mostly still end on the long Metal1 rails, would not be found so; its planted fault moves the layout across the rows.
- The top's current density reads 95.56% of Metal1's limit at the pin-to-rail link of a `sg13g2_buf_16` that the ECO sized up, judged at Metal1's narrowest width; the link's own metal is the cell's and was not measured, so the true figure is not known, and 63.69% is the worst on drawn shapes.
- The routed top of releases 1.4 and 1.5 misses setup by -0.709 ns before the ECO (release 1.3: +0.476 ns), outside the project's 0.10 ns target for the routed database, and the ECO's two passes, with 40 gates sized up, one slew mend, three delay cells made smaller and one drive buffer, bring it to +0.365 ns; its fresh placement spreads the unchanged merge (16% more wire). Why global placement does so on this netlist was not traced.
- The ECO legalizes and routes again only where an edit other than a port buffer was made, so a port buffer alone would be left unlegalized and unrouted. Both levels' ECOs so far made other edits with them. This was found by reading the script and is not mended.
- The ECO's capacitance mend is switched on by the top alone (`eco_capacitance_mend`), though the partition has no capacitance miss and the mend would change nothing there; making it unconditional, and sharing one violator parser with `slew_misses` and one buffer-beside-a-driver step with the port buffers, would rerun both levels' ECO stages, which was not done.
- The bench holds every drain to 108 + 6 (max e_k + sum n_k), the specification's bound with b = 0, which is tighter; a drain with survivors still owed to a heap at `west_last` can meet the specification and fail the bench. No bench run has had one.

- No extraction of the block sees its fill, which lies in the GDS alone. A bound stands in: the fill held at ground in an extraction of the project's own (`scripts/fill_timing.sh`), with which every slack is met. Activ and GatPoly fill are not extracted, and each level's extraction holds only its own top cell's fill.
- The partition's own sign-off leaves the kit's density rules out, since it draws no TopMetal2 and breaks TM2.c alone; the top's sign-off judges them on the whole block (`runs/density.rst`, `density_5`, `density_6`).
- The partition's hold margin at fast is small: +0.018 ns at sign-off and +0.011 ns with the fill bound (`make_signoff_15`), where release 1.2 had +0.038 ns.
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
| `make ci` | the test command: unit benches, heap proof, the proofs behind mutants that no run can catch (`segment_end_q` at the top, the survivor slots, the heap and controls 93 and 103 at the partition), each with its planted faults, release check, reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement and the top's synthesis on the committed partition views, each with `signoff run --early`, the floorplan and scan checks with their planted faults, and the fill rules check with its two planted faults; 26 minutes for `.ci/run` on a clean clone of 93fa6c0 beside a `make signoff` run (30 of 30 passed) |
| `make signoff` | both levels and their views from the sources, `signoff run --release` at both levels, `signoff`'s drc with the kit's extra rules at both levels, and every own check with its planted fault (`scripts/signoff_checks.sh`); 3 hours 42 minutes at eight threads in `make_signoff_15` (release 1.5), of which the partition's build takes 73 minutes, its release run 103 and the top's release run 37 |
| `make views` | both levels to GDS with fill, and their LEF, Liberty per corner and SDC per mode under `build/<level>/abstract`, with `build/views.sha256` |
| `make bench`, `make unit`, `make formal` | the top-level bench on the RTL, the unit benches, the slot-table proof and the mutant proofs |
| `make part-final`, `make top-final` and the stages before them | one level's flow up to a stage (`flow/flow.mk`) |
