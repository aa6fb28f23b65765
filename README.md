# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_readme.png)

The routed top `top_final_14`: the four partitions stacked in the middle, the west stage and clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, registers and AHB slave in the north strip.

The partition is built and signed off by one `make signoff` from a clean checkout of commit 3b33f95 (`make_signoff_6`, `runs/make_signoff.rst`), unbroken and with no step by hand: its whole run `part_signoff_14` ends in `SIGNOFF PASS tkx_part: 31 passed`, and every own check passes with its planted fault caught.
The same run's top failed `electrical` on the slew of one readout-buffer input (0.646 ns against 0.595 ns, `top_signoff_13`), behind the diode that the route stage now puts there.
Commit 751b7cb adds a slew mend to the ECO; `make top-final` with it, on a copy of that run's build, left the partition's ECO output the same to the byte and gave the top `top_final_14`, whose whole run `top_signoff_14` ends in `SIGNOFF PASS tkx_top: 32 passed`.
A `make signoff` from a clean checkout of the current commit has not been run since.
The figures below come from `make_signoff_6` (commit 3b33f95) and, for the top's sign-off, from `top_signoff_14` (commit 751b7cb); every figure in `runs/` names its run.
There is no `signoff/pending`, since no check is left open by the tool.

## Targets and results

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload` |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload` |
| survivor latency, largest over every run | at most 14 cycles | 12 | 12 | bench `bench_1` (`runs/bench.rst`) |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| core clock, setup at slow | 8.474 ns | met, +0.087 ns | met, +0.192 ns | signoff `slack` |
| hold, every corner | 0 | met, +0.038 ns | met, +0.041 ns | signoff `slack` |
| routed database before the ECO, setup and hold at sign-off's scale | within 0.17 ns and 0.02 ns | met, +0.132 ns and +0.087 ns | not met, -0.675 ns; met, +0.037 ns | the ECO stage's first line |
| slew, load, fanout, clock skew and slew | Liberty's, the SDC's, 500 ps, 150 ps | passed | passed | signoff `electrical`, `clocks` |
| outline | 1,726,000 to 1,728,500 and 9,190,000 to 9,200,000 um2 | passed, 3,360.00 x 514.08 um | passed, 3,713.76 x 2,475.90 um | signoff `goals`, `flow/scripts/check_outline.tcl` |
| partition utilization, channels | 52%, at most 40 um | 52.4% | 37.8 um | `flow/scripts/check_floorplan.tcl`, `check_outline.tcl` |
| static IR drop | 1.5% each level | passed, 0.095% | passed, 0.226% | signoff `ir` |
| synthesized cells, buffers and ties aside | 1.5 times the planned 32,000 and 22,000 | passed | passed | signoff `size` |
| bench, gate-level runs, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | passed, 24 of 24 gate-level runs | passed, 24 of 24 gate-level runs | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| routing, antennas (router's check), LVS, DRC | no error, no marker | passed (`drc` 6,147 s, density not checked) | passed (`drc` 2,583 s, the partitions black-boxed on their passing run, density not checked) | signoff `routing`, `antenna`, `lvs`, `drc` |
| strict antenna deck | ratio 200 | passed, no item | passed, no item (`make_signoff_6`, and again on `top_final_14`) | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met: +0.192 ns setup, +0.038 ns hold; across partition edges +0.779 ns and +0.159 ns (`make_signoff_6`) | `scripts/flat_timing.sh` |
| current density of the grid | technology LEF's DC limits | passed | passed, 42.2% of Metal1's limit at worst (`make_signoff_6`) | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains pass | 18 chains pass | `scripts/run_scan_shift.sh` |

## Closed

- Specification, interface, review table and integration notes (`doc/`), with the planned size per module from the synthesis (Size).
- Self-checking bench with a reference model, passing at both levels with coverage and mutants and on both netlists (`gatesim`); every east beat held to the latency bound, a backlog run against the acceptance rule, `rst_n` and `hresetn` swept over each cycle of a core access, DR-16's drain window (`runs/bench.rst`).
- RTL freeze at commit 026fd4e; a later RTL change needs a reason from a report, a review or a failing test. The outline is 3,713.76 by 2,475.90 um for the top and 3,360.00 by 514.08 um for each partition (specification, Floorplan).
- Heap slot table proved by k-induction; memory release without the 512x64 shape, with its planted fault.
- Both levels from RTL to GDS in Tcl stages with saved databases, content-hashed, deterministic at eight threads; the partition's views feed the top.
- The tree stage repairs hold on the wires that predict routing best at each level (global route in the partition, placement in the top, `estimates_1`) and moves setup-critical loads off delay cells they can do without (`runs/part_closure.rst`, `runs/top_route.rst`).
- The partition's routed database meets setup and hold before its ECO; its column selects are clocked at the mean, which took its margin from +0.035 to +0.087 ns at sign-off.
- A diode beside each readout-buffer input pin leaves no item under the strict antenna deck at the top.
- Scripted ECO on both routed databases, timed on their own extraction at sign-off's scale (`flow/scripts/eco_mend.tcl`).
- The partition signed off by `make signoff` from a clean checkout (`make_signoff_6`, `part_signoff_14`), and every own check passing there with its planted fault caught (`runs/own_checks.rst`).

## Open

- The top's routed database misses setup by 0.675 ns before its ECO (`make_signoff_6`), against 0.17 ns; the best of its runs missed by 0.182 ns (`top_hold_trial_2`). The counters and read mux of `u_registers` run along the north strip, whose routed capacitance exceeds the estimate, behind hold cells that the early-clocked event registers need (`runs/top_route.rst`).
- The partition's port `north_row_out[41]` is still its worst path (+0.087 ns), through a weak last stage.
- A `make signoff` from a clean checkout of the current commit has not been run: the top's sign-off is on `top_final_14`, built by `make top-final` on `make_signoff_6`'s build.
- The top has no abstract or Liberty model yet, and the views have no make target of their own (`doc/integration.rst`, Views).
- Drains whose heaps hold many empty entries take about 12,000 cycles, since the merge breaks ties among empties toward the lowest partition.
- A core read cut by `rst_n` while its acknowledge is in the fabric's synchronizer returns 0, from a register being cleared asynchronously; the RTL was not changed (`runs/bench.rst`).
- No run shows DR-03's hold on the backlog while `east_ready` is low, and the latency bound of 14 is not reached (at most 12 at 4 tile rows).
- CI takes about 40 minutes (41 on 824459a, and `make ci THREADS=4` 40 on 751b7cb), since the top's synthesis needs the routed partition's views.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, release check, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with `signoff run --early`, the top's synthesis with `signoff run --early`, the floorplan and scan target check, and the scan shift simulation of the placed partition, each own check also on its planted fault |
| `make signoff` | both levels from the sources to GDS and their views, `signoff run` on the partition, beside it the top's build and the checks that need no signoff result, then `signoff run` on the top, and every own check with its planted fault, the strict antenna deck included (`scripts/signoff_checks.sh`); 3 hours 12 minutes at eight threads in `make_signoff_6` |
| `make bench` | every run of the top-level bench on the RTL |
| `make unit`, `make formal` | the unit benches of the heap, partition and AHB slave, and the slot-table proof |
| `make part-place`, `part-cts`, `part-route`, `part-eco`, `part-final`, `part-abstract` | the partition's stages; `part-final` writes `build/tkx_part/6_final.{odb,def,v,spef,gds}` and `part-abstract` its LEF and Liberty per corner |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top's stages, on the partition's views; `top-eco` mends the routed top's last timing, clock-slew and clock-fanout misses, in two passes |
