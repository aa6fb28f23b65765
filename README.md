# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_final_12.png)

The routed top, run `top_final_12`: the four partitions stacked in the middle, the west stage and the clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, registers and AHB slave in the north strip. The routed partition is `runs/part_closure/tkx_part_final_9.png`.

Both levels pass sign-off on the current layouts. `make signoff` from a clean checkout of commit 6e2446d (`make_signoff_5`), in one unbroken run of 3 hours 3 minutes, rebuilt both levels bit for bit as the layouts of record `part_final_9` and `top_final_12`; its whole signoff runs `part_signoff_13` and `top_signoff_12`, every check with `drc` included, end in `SIGNOFF PASS`, and all 20 steps of its own checks pass, each check's planted fault caught (`runs/make_signoff.rst`).
The figures below come from commit 6e2446d, whose flow and sources are those of 84326e5 (the runs' records are in the commits after it).
Open items are listed below. No sign-off check fails at either level, so there is no `signoff/pending`.

## RTL freeze

RTL freeze is declared at commit 026fd4e.
The last RTL changes were called for by the top's clock-tree runs: the partitions' heap operations (`top_cts_8`, -0.84 ns into `u_registers/inserts_q[94]`) and the west stage's stall event (`top_cts_11`, -2.15 ns into `u_registers/stalls_q[31]`) are now registered before they are counted.
The remaining timing misses lie in placement, sizing and the clock tree, not in the RTL.
A later RTL change needs a reason from a report, a review or a failing test.

The outline, derived in the specification (Floorplan), is 3,713.76 by 2,475.90 um for the top (3 wide by 2 tall) and 3,360.00 by 514.08 um for each partition, whose 52% utilization sets its height.

## Targets and results

The figures come from `make_signoff_5`, run from a clean checkout of commit 6e2446d: the layouts `part_final_9` and `top_final_12`, which it rebuilt bit for bit; `runs/README.rst` has the table of runs and their records, and `runs/make_signoff.rst` the make runs.
Sign-off figures are its whole runs `part_signoff_13` and `top_signoff_12`, at the slow corner for setup and at every corner for hold, with 5% derate; `runs/signoff.csv` holds both levels' figures from `signoff run --only ... --record` on the same layouts.

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload` |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload` |
| survivor latency, largest over every run | at most 14 cycles | 12 | 12 | bench `bench_1`, every run (`runs/bench.rst`) |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| core clock, setup at slow | 8.474 ns | met, +0.035 ns | met, +0.088 ns | signoff `slack` |
| hold, every corner | 0 | met, +0.103 ns | met, +0.055 ns | signoff `slack` |
| slew, load and fanout | Liberty's and the SDC's | passed | passed | signoff `electrical` |
| clock skew and slew at port registers | 500 ps, 150 ps | passed | passed | signoff `clocks` |
| partition utilization, routed | 52% | 52.4% | | `flow/scripts/check_floorplan.tcl` |
| channels between partitions | at most 40 um | | 37.8 um | `flow/scripts/check_outline.tcl` |
| outline | 3 wide by 2 tall | | 3,713.76 x 2,475.90 um | `flow/scripts/check_outline.tcl` |
| static IR drop | 1.5% each level | passed (0.095%) | passed (0.22%) | signoff `ir` |
| synthesized cells, buffers and ties aside | 1.5 times the planned 32,000 and 22,000 | passed, 33,188 (35,410 in all) | passed, 11,333 (12,378 in all) | signoff `size` |
| bench, gate-level runs, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | passed on `bench_1`'s bench: mutants 27 of 30 and 14 of 20; 24 of 24 gate-level runs on the bench before it | passed on `bench_1`'s bench: mutants 29 of 30 and 20 of 20; 24 of 24 gate-level runs on the bench before it | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| routing, antennas (router's check), LVS | no error | passed | passed (the partition black-boxed on its passing run) | signoff `routing`, `antenna`, `lvs` |
| DRC, the kit's main and extra rules | no marker | passed (5,839 s; density not checked) | passed (2,868 s; the partitions black-boxed on their passing run; density not checked) | signoff `drc` |
| strict antenna deck | ratio 200 (220 may stand) | passed, no item | passed: no violation; 10 items at 202.0 to 202.3 tolerated | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met: +0.077 ns setup, +0.090 ns hold; across partition edges +0.770 ns and +0.179 ns (in `make_signoff_5`) | `scripts/flat_timing.sh` |
| current density of the grid | technology LEF's DC limits | 18.9% of Metal1's limit at worst | 45.2% of Metal1's limit at worst | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains pass | 18 chains pass | `scripts/run_scan_shift.sh` |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model and self-checking bench, passing under `signoff run` at both levels with coverage and mutants, and on both levels' netlists (`gatesim`, 24 runs each). The bench holds the design's assertions off for the first eight clock edges of the power-up reset, since a netlist's reset synchronizer that starts at 0 gives the resets behind it no edge before the first clock edge (`runs/top_route.rst`).
- The bench holds every east beat of every run to the latency limit, less the cycles with `east_ready` low since its close, and prints each run's largest latency and drain. The `latency` run drives a backlog against the acceptance rule, reaching 12 cycles, the most that traffic can reach at 4 tile rows with `east_ready` high. The `resets` run sweeps `rst_n`, as it does `hresetn`, over each cycle of a core write and read, and the `segments` run spans a snapshot window across a segment end to show that `SNAP_STALLS` leaves the drain out (DR-16). Each of these checks fails on its planted fault. Run `bench_1` is `make bench` on commit 03211b9 (`runs/bench.rst`).
- Heap slot table proved by k-induction (`formal/heap_slots.sby`); memory release without the 512x64 shape, with its planted fault.
- RTL freeze (above), with the outline at 3:2 and the partition's height from 52% utilization.
- Scan, clock trees, routing with antenna repair, fill and GDS at both levels, every stage a Tcl script with a saved database, the partition's views (LEF with antenna areas, Liberty per corner in its own session, GDS) feeding the top.
- The partition: one row of core margin and a growth allowance of 1.44 bring it to 52.4% utilization in the same outline, and a diode beside each gate of its input ports clears the strict antenna deck's misses that the top's wires exposed (`runs/part_closure.rst`, `runs/own_checks.rst`).
- Both levels' ECO stages mend their last misses by script on the routed database (`flow/scripts/eco_mend.tcl`), timed on their own extraction at sign-off's scale and port reference: clock buffers for registers on slow tree wires and for clock nets over Liberty's fanout limit, hold delay cells on setup misses swapped for smaller ones, size-ups, drive buffers and delay cells on hold misses, in rounds on fresh misses; the unchanged cells are locked while the new ones are legalized, and every net whose cells or pins changed is routed again. The top runs the mend a second time on the routed result of the first, since the first times its new nets without wires (`runs/top_route.rst`).
- The flow reads the SDC again after each extraction, so its port budgets count from the register that sign-off picks; this closed the 44 ps between the partition's final report and sign-off (+0.035 ns in both now).
- The sign-off capacitance scale (1.12 at slow, 0.88 at fast) is set once, in `flow/scripts/load.tcl`; moving it there left the partition's routed database the same to the byte.
- `make signoff` from a clean checkout of commit 6e2446d (`make_signoff_5`) ran from start to end with no step by hand: both levels rebuilt bit for bit as `part_final_9` and `top_final_12`, `SIGNOFF PASS` in both whole runs, and 20 of 20 own-check steps passed (`runs/make_signoff.rst`).
- The partition's whole run `part_signoff_13` on `part_final_9` ends in `SIGNOFF PASS`, with every check, `drc` included (`runs/part_closure.rst`).
- The top's whole run `top_signoff_12` on `top_final_12` ends in `SIGNOFF PASS`, with every check; its `lvs`, `drc` and `levels` take the partition on `part_signoff_13` (`runs/top_route.rst`).
- Size: the specification (Size) gives both levels' cells and area by module from the synthesis of `make_signoff_5`, and the whole design as placed (195,106 cells and 18 macros). A partition has 35,410 cells against the first estimate of 16,000, with nothing cut or added to reach a size. Signoff `size` passes at both levels, with 33,188 cells against 48,000 in the partition and 11,333 against 33,000 in the top, so the pending row for partition cells was removed.
- The project's own checks, each seen to fail once on a planted fault (`runs/own_checks.rst`): scan shift through every chain of both routed levels, the four-state reset simulation, current density of both grids, outline and channels, the floorplan and scan targets, flat timing, and the strict antenna deck.

Open:
- Setup margin at sign-off is +0.035 ns in the partition (its port path `north_row_out[41]`); the top has +0.088 ns.
- The tree stages' hold repair puts delay cells on paths that miss setup once routed: in the partition on `u_tile_store/tile_valid` (traced: the tree stage's placement estimate puts the leaf buffers below the long tree wire `wire25069` 0.47 ns late, so hold repair sees phantom misses), in the top on the read path into `u_registers/read_data` (traced on `make_signoff_5`'s tree database: two branches of one fan-in cone each got a delay cell for about 0.07 ns short of the 0.2 ns margin, and the one on the shared net alone clears both, so `hold8414` is surplus on the hclk-to-clk path; the trial `top_surplus_trial_1`, which takes out such cells after hold repair, took the routed top's setup before its ECO from -0.722 to -0.182 ns, but after the ECO its final figure was +0.073 ns against +0.088 ns, and the flow was not changed, `runs/top_route.rst`) and on `inserts_q` (not traced). The ECO swaps them for smaller cells; the tree stages were not changed.
- The strict antenna deck tolerates two gate fingers at 202.0 to 202.3 against its limit of 200 (220 may stand). On `top_final_12` they lie inside the readout SRAM `u_merge/u_readout0/u_macro`, by its pin `A_DIN[28]` (net `u_merge/net7024`); on `top_final_10` they were the delay cell `hold8330` on the input port `west_data[100]`. Neither has a diode, and the router's antenna check passes both. The top now puts a diode beside each SRAM input pin that a logic cell drives (118), and the trial `top_antenna_trial_1` of that flow leaves no item under the strict deck, with +0.068 ns setup and +0.056 ns hold in its final stage; it has not been through `signoff` (`runs/top_route.rst`).
- Drains whose heaps hold many empty entries take about 12,000 cycles, since the merge breaks ties among empties toward the lowest partition; the `heavy` run assumes 4 tile rows.
- A core read cut by `rst_n` while its acknowledge is in the fabric's synchronizer ends with OKAY and returns 0, because `rst_n` has already cleared the core's read data. In silicon the fabric takes a word that is being cleared asynchronously, so it can mix old bits and zeros. The qualified crossing on the acknowledge does not cover this, and the RTL was not changed (`runs/bench.rst`).
- No run catches a backlog count that falls while `east_ready` is low (DR-03's hold), likely because at 4 tile rows the survivor slots bound the backlog first. The limit of 14 is never reached with `east_ready` high, where traffic can reach at most 12.
- `gatesim` has not been run on the bench of `bench_1`, since it needs the final netlists; the gate-level results above come from the bench before it.
- CI takes 37 to 60 minutes (37 minutes on 6e2446d beside a make run, 48 on cf42416 and ed5e873), since the top's synthesis needs the routed partition's views.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, release check, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with `signoff run --early`, the top's synthesis with `signoff run --early`, the floorplan and scan target check, and the scan shift simulation of the placed partition, each own check also on its planted fault |
| `make signoff` | both levels from the sources to GDS and their views, `signoff run` on the partition, beside it the top's build and the checks that need no signoff result, then `signoff run` on the top, and every own check with its planted fault, the strict antenna deck included (`scripts/signoff_checks.sh`); 3 hours 3 minutes at eight threads in `make_signoff_5` (earlier make runs took up to about 4 hours 15 minutes) |
| `make bench` | every run of the top-level bench on the RTL |
| `make unit`, `make formal` | the unit benches of the heap, partition and AHB slave, and the slot-table proof |
| `make part-place`, `part-cts`, `part-route`, `part-eco`, `part-final`, `part-abstract` | the partition's stages; `part-final` writes `build/tkx_part/6_final.{odb,def,v,spef,gds}` and `part-abstract` its LEF and Liberty per corner |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top's stages, on the partition's views; `top-eco` mends the routed top's last timing, clock-slew and clock-fanout misses, in two passes |
