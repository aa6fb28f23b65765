# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed top](runs/top_route/tkx_top_final_9.png)

The routed top, run `top_final_9` (`top_final_10` differs from it by one clock buffer): the four partitions stacked in the middle, the west stage and the clock trunk in the west strip, the east stage in the east strip, and the merge, readout buffers, registers and AHB slave in the north strip. The routed partition is `runs/part_closure/tkx_part_final_8.png`.

Both levels pass sign-off on the current layouts: the partition's whole run `part_signoff_11` on `part_final_8` and the top's whole run `top_signoff_10` on `top_final_10`, every check with `drc` included, end in `SIGNOFF PASS`, and every own check passes on them.
`make signoff` from a clean checkout ran end to end on the earlier layouts (commit cda53da: both levels `SIGNOFF PASS`, two own checks missed, which the current layouts mend); on the current commit its parts ran, not yet as one run (`runs/make_signoff.rst`).
Open items are listed below and in `signoff/pending`.

## RTL freeze

RTL freeze is declared at commit 026fd4e.
The last RTL changes were called for by the top's clock-tree runs: the partitions' heap operations (`top_cts_8`, -0.84 ns into `u_registers/inserts_q[94]`) and the west stage's stall event (`top_cts_11`, -2.15 ns into `u_registers/stalls_q[31]`) are now registered before they are counted.
The remaining timing misses lie in placement, sizing and the clock tree, not in the RTL.
A later RTL change needs a reason from a report, a review or a failing test.

The outline, derived in the specification (Floorplan), is 3,713.76 by 2,475.90 um for the top (3 wide by 2 tall) and 3,360.00 by 514.08 um for each partition, whose 52% utilization sets its height.

## Targets and results

The partition's figures come from the layout `part_final_8`, built by `make signoff` at commit 387fab9 (its stages up to routing from a clean checkout of 5bb129f, whose inputs for them are the same), and the top's from `top_final_10`, built by `make top-final` at commit bcd00c7; `runs/README.rst` has the table of runs and their records, and `runs/make_signoff.rst` the make runs.
Sign-off figures are the whole runs `part_signoff_11` and `top_signoff_10`, at the slow corner for setup and at every corner for hold, with 5% derate; `runs/signoff.csv` holds the partition's figures from `signoff run --only ... --record` on the same layout and the top's likewise on `top_final_10`.

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload` |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload` |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| core clock, setup at slow | 8.474 ns | met, +0.028 ns | met, +0.011 ns | signoff `slack` |
| hold, every corner | 0 | met, +0.103 ns | met, +0.043 ns | signoff `slack` |
| slew, load and fanout | Liberty's and the SDC's | passed | passed | signoff `electrical` |
| clock skew and slew at port registers | 500 ps, 150 ps | passed | passed | signoff `clocks` |
| partition utilization, routed | 52% | 52.4% | | `flow/scripts/check_floorplan.tcl` |
| channels between partitions | at most 40 um | | 37.8 um | `flow/scripts/check_outline.tcl` |
| outline | 3 wide by 2 tall | | 3,713.76 x 2,475.90 um | `flow/scripts/check_outline.tcl` |
| static IR drop | 1.5% each level | passed (0.095%) | passed (0.20%) | signoff `ir` |
| cells | lock 32,000 and 22,000 | passed (35,410 synthesized) | passed (12,378 synthesized) | signoff `size` |
| bench, gate-level runs, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | passed (24 of 24 gate-level runs) | passed (24 of 24 gate-level runs) | signoff `bench`, `gatesim`, `coverage`, `mutants` |
| routing, antennas (router's check), LVS | no error | passed | passed (the partition black-boxed on its passing run) | signoff `routing`, `antenna`, `lvs` |
| DRC, the kit's main and extra rules | no marker | passed (8,499 s; density not checked) | passed (3,560 s; the partitions black-boxed on their passing run; density not checked) | signoff `drc` |
| strict antenna deck | ratio 200 (220 may stand) | passed, no item | passed: no violation; 10 items at 202.3 tolerated | `scripts/check_strict_antenna.sh` |
| flat timing across the hierarchy | no negative slack | | met: +0.011 ns setup, +0.043 ns hold; across partition edges +0.820 ns and +0.171 ns (on `top_final_10`) | `scripts/flat_timing.sh` |
| current density of the grid | technology LEF's DC limits | 18.9% of Metal1's limit at worst | 32.4% of Metal1's limit at worst | `scripts/check_current_density.py` |
| scan shift through every chain | every chain | 4 chains pass | 18 chains pass | `scripts/run_scan_shift.sh` |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model and self-checking bench, passing under `signoff run` at both levels with coverage and mutants, and on both levels' netlists (`gatesim`, 24 runs each). The bench holds the design's assertions off for the first eight clock edges of the power-up reset, since a netlist's reset synchronizer that starts at 0 gives the resets behind it no edge before the first clock edge (`runs/top_route.rst`).
- Heap slot table proved by k-induction (`formal/heap_slots.sby`); memory release without the 512x64 shape, with its planted fault.
- RTL freeze (above), with the outline at 3:2 and the partition's height from 52% utilization.
- Scan, clock trees, routing with antenna repair, fill and GDS at both levels, every stage a Tcl script with a saved database, the partition's views (LEF with antenna areas, Liberty per corner in its own session, GDS) feeding the top.
- The partition: one row of core margin and a growth allowance of 1.44 bring it to 52.4% utilization in the same outline, and a diode beside each gate of its input ports clears the strict antenna deck's misses that the top's wires exposed (`runs/part_closure.rst`, `runs/own_checks.rst`).
- Both levels' ECO stages mend their last misses by script on the routed database (`flow/scripts/eco_mend.tcl`), timed on their own extraction at sign-off's scale: clock buffers for registers on slow tree wires, hold delay cells on setup misses swapped for smaller ones, size-ups, drive buffers and delay cells on hold misses; both route again every net whose cells or pins changed. The top's ECO also splits a tree buffer with more loads than Liberty's fanout limit.
- `make signoff` from a clean checkout of commit cda53da (`make_signoff_1`) rebuilt both levels bit for bit as the layouts of record `part_final_7` and `top_final_8` (same `6_final.odb`), and both levels' whole signoff runs ended in `SIGNOFF PASS` (`runs/make_signoff.rst`).
- The partition's whole run `part_signoff_11` on `part_final_8` ends in `SIGNOFF PASS`, with every check, `drc` included.
- The top's whole run `top_signoff_10` on `top_final_10` ends in `SIGNOFF PASS`, with every check; its `lvs`, `drc` and `levels` take the partition on `part_signoff_11` (`runs/top_route.rst`).
- The project's own checks, each seen to fail once on a planted fault (`runs/own_checks.rst`): scan shift through every chain of both routed levels, the four-state reset simulation, current density of both grids, outline and channels, the floorplan and scan targets, flat timing, and the strict antenna deck.

Open:
- `make signoff` has not run as one run on the current commit: the run on commit 387fab9 kept the partition's stages up to routing from the clean-checkout run of 5bb129f, and was stopped when the top's signoff run failed `electrical`; the top was then rebuilt from its ECO at bcd00c7 and its checks run by hand (`runs/make_signoff.rst`).
- Setup margins at sign-off are thin: +0.028 ns in the partition and +0.011 ns in the top, whose ECO's estimate (+0.028 ns) lost 17 ps in the final routing.
- The strict antenna deck tolerates two gates in the top's west strip at 202.3 (220 may stand); they were not traced.
- The partition's repair after the tree put two hold delay cells on a path that then missed setup by 0.478 ns; the ECO mends it, but the tree stage's hold repair should not have made it.
- Cells per partition are about twice the plan's estimate (35,410 synthesized against 16,000; signoff `size` passes against the locked 32,000).
- Drains whose heaps hold many empty entries take about 12,000 cycles, since the merge breaks ties among empties toward the lowest partition; the `heavy` run assumes 4 tile rows.
- The sign-off capacitance scale (1.12 at slow, 0.88 at fast) is written in `flow/scripts/final.tcl`, both levels' clock scripts and the top's ECO, not in one place. A change that moves it to `flow/scripts/load.tcl` was tried and gave the same databases for the top's ECO and final stages and the partition's tree stage, but it reruns every stage of both levels and was left out of this round.
- The top's fanout round in its ECO repeats the clock-buffer code of `flow/scripts/eco_mend.tcl`, since a change to that shared script reruns the partition's ECO and would have put the partition's signed-off GDS out of date; it should move into the shared script at the next partition rebuild.
- CI takes 40 to 60 minutes, since the top's synthesis needs the routed partition's views.
- The partition's setup slack at sign-off is +0.028 ns, against +0.072 ns in the flow's final report at the same capacitance scale; the 44 ps between them was not traced.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, release check, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with `signoff run --early`, the top's synthesis with `signoff run --early`, the floorplan and scan target check, and the scan shift simulation of the placed partition, each own check also on its planted fault |
| `make signoff` | both levels from the sources to GDS and their views, `signoff run` on the partition, beside it the top's build and the checks that need no signoff result, then `signoff run` on the top, and every own check with its planted fault, the strict antenna deck included (`scripts/signoff_checks.sh`); about four hours at eight threads |
| `make bench` | every run of the top-level bench on the RTL |
| `make unit`, `make formal` | the unit benches of the heap, partition and AHB slave, and the slot-table proof |
| `make part-place`, `part-cts`, `part-route`, `part-eco`, `part-final`, `part-abstract` | the partition's stages; `part-final` writes `build/tkx_part/6_final.{odb,def,v,spef,gds}` and `part-abstract` its LEF and Liberty per corner |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top's stages, on the partition's views; `top-eco` mends the routed top's last timing, clock-slew and clock-fanout misses |
