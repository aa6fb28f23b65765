# Delaine-TKX

Delaine-TKX is the top-k candidate extractor of one beam of a radio-telescope acceleration-search processor.
It takes four lanes of threshold crossings per cycle from the harmonic-sum engine, keeps the strongest crossing of every tile of the frequency-drift plane, suppresses tile maxima that a stronger neighbour's window overlaps, passes every survivor east to the sifting stage, and keeps the best 511 of each segment in a pipelined heap for software to read over AHB-Lite.
It is built on IHP SG13G2 (ihp-sg13g2 0.3.0) at 118 MHz: a top `tkx_top` with four instances of one hardened partition `tkx_part`, and 18 SRAM macros of the new memory release, which withdraws the 512x64 shape.

![Routed partition](runs/part_route/tkx_part_final.png)

The routed partition, run `part_final_3` (heap banks A, B and C along the south edge, mirrored so that their pins face the logic; lanes enter on the west edge and survivors leave on the east edge).

The design is **not signed off**.
Both levels have been taken through the clock tree, routing and GDS once, and `signoff run` has been run on them; the misses are listed below and in `signoff/pending`.

## RTL freeze

RTL freeze is declared at commit 026fd4e.
The last RTL changes were called for by the top's clock-tree runs: the partitions' heap operations (`top_cts_8`, -0.84 ns into `u_registers/inserts_q[94]`) and the west stage's stall event (`top_cts_11`, -2.15 ns into `u_registers/stalls_q[31]`) are now registered before they are counted.
The remaining timing misses lie in placement, sizing and the clock tree, not in the RTL.
A later RTL change needs a reason from a report, a review or a failing test.

The outline, derived in the specification (Floorplan), is 3,713.76 by 2,475.90 um for the top (3 wide by 2 tall) and 3,360.00 by 514.08 um for each partition, whose 52% utilization sets its height.

## Targets and results

Figures come from the layouts built at commit 79e3b40 and the runs named; `runs/README.rst` has the table of runs and their records.
Sign-off figures are `signoff run` on the routed layouts, at the slow corner for setup and both corners for hold, with 5% derate.

| target | limit | `tkx_part` | `tkx_top` | run |
|---|---|---|---|---|
| insert interval per partition | at most 6 cycles | 6.00 | 6.00 | bench `+test=workload` |
| survivor latency | at most 14 cycles | 9 | 9 | bench `+test=workload` |
| west stall in the sustained window | 0 | 0 | 0 | bench `+test=workload` |
| core clock, setup at slow | 8.474 ns | -1.142 ns (257 of 5,787 endpoints) | -1.318 ns (78 of 5,307 endpoints) | `part_signoff_3`, `top_signoff_1` |
| hold, slow and fast | 0 | +0.036 ns | -0.575 ns (31 endpoints at slow, 81 at typical, on the merge's scan paths) | `part_signoff_3`, `top_signoff_1` |
| partition utilization, routed | 52% | 52.49% | | `part_final_3`, `flow/scripts/check_floorplan.tcl` |
| channels between partitions | at most 40 um | | 37.8 um | `flow/scripts/check_outline.tcl` |
| outline | 3 wide by 2 tall | | 3,713.76 x 2,475.90 um | `flow/scripts/check_outline.tcl` |
| static IR drop | 1.5% each level | passed (0.12% on VDD and VSS) | passed (0.32% VDD, 0.49% VSS) | signoff `ir` |
| cells | lock 32,000 and 22,000 | passed (35,410 synthesized) | passed (12,378 synthesized) | signoff `size` |
| bench coverage | 90% lines and branches | passed | passed | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 control | passed | passed | signoff `mutants` |
| DRC, LVS, antennas | no error | passed | DRC not run; 28 Metal2 shorts in signoff `routing`; 64 antenna nets; LVS fails with 197 faults where that trunk touches `u_part0` | signoff `drc`, `lvs`, `antenna` |
| current density of the grid | technology LEF's DC limits | 33.5% of Metal1's limit at worst | 42.7% of Metal1's limit at worst | `scripts/check_current_density.py` |

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model and self-checking bench (12 runs), passing under `signoff run` at both levels with coverage and mutants.
- Heap slot table proved by k-induction (`formal/heap_slots.sby`).
- Memory release: `scripts/release_platform.sh` builds the platform copy without the 512x64 shape, and a planted fault that builds bank C on it fails (signoff `faults`).
- Outline refit to 3:2 at RTL freeze, with the partition's height from 52% utilization after routing.
- Both levels scanned (four chains per partition, west edge to east edge; the top's own chains by clock), clock trees with the SRAMs clocked about 0.5 ns ahead and the top balanced against the partitions' insertion at the slow corner, routed (the partition with antenna repair), filled, and streamed to GDS by the Makefile.
- The project's own checks, each seen to fail once on a planted fault (`runs/own_checks.rst`): scan shift through every chain of both routed levels (passes), the four-state reset simulation (passes), current density of both grids (passes, 42.7% of Metal1's limit at worst), the outline and channels (pass), the routed partition's floorplan and scan targets (pass), and flat timing across the hierarchy, which runs and fails (setup -1.318 ns, hold -1.439 ns, and -0.453 ns on survivors crossing into the top at the fast corner).

Open:
- Partition setup misses by 1.142 ns at the slow corner in the heap's select units (`part_signoff_3`). The path met after placement and loses about 1.1 ns through the tree and routing; the ECO from a global route over the routed design did not close it (`runs/part_route.rst`). The next pass repairs it with a margin before routing.
- The partition's 512x32 SRAM outputs drive up to 82 fF against their 64 fF, and one input's slew is 0.624 ns against 0.595 ns (signoff `electrical`).
- The top (`top_signoff_1`, every check but `drc`; `lvs`, `gatesim`, `equiv` and `rtl` ran apart in `tkx_top.rest`, and the function checks passed in their own run): setup -1.318 ns and hold -0.575 ns with no repair after the top's routing; the clock trunk `clk_regs` crosses `u_part0` (28 Metal2 shorts and 197 LVS faults) because the tree builder centres it over the partitions; 64 antenna nets, since the top's antenna repair stopped the router (`runs/top_route.rst`); west-stage port registers 0.90 ns apart; 20 pins over their load; the 39 unread inputs (the AHB address's low bits, `htrans[0]`, burst, protection and the upper write data) are now listed with their reasons, and `structure` passes in a run of its own; the `resets` run fails on the final netlist, since it raises `scan_en`, which there shifts every chain (the other 23 gate-level runs pass); `equiv` and `rtl` pass. The top's `drc` was not run: the partition's deck alone took 7,196 s.
- Flat timing across the hierarchy finds hold misses that neither level's own run shows: at the fast corner the partitions' registers are clocked 1.3 to 1.5 ns before the top's, because the top was balanced against the partition's slow-corner insertion (2.20 ns, 1.29 ns at fast), and survivors from `u_part0` miss hold into `u_east` by 0.453 ns.
- The partitions' clock insertion is 2.07 ns from their west-edge pin, and the top reaches their pins 0.4 to 1.0 ns short of that (`runs/top_cts.rst`), so their outputs reach the top's registers late. The partition's tree is the place to shorten it.
- The top's clock trunk crosses the partitions, where the global route has no capacity (294 overflows, all on `clk_regs`), and detailed routing left the 28 shorts there.
- Antennas on nets across a partition's edge are not seen by the partition's abstract, and the stricter antenna deck for the top has not been run.
- The route and ECO stages' own setup figures come from an extraction that the session does not read back; only the final stage's figures (written and read back as SPEF) and sign-off's are used in the records.
- Cells per partition are about twice the plan's estimate (35,410 synthesized against 16,000; signoff `size` passes against the locked 32,000).
- Drains whose heaps hold many empty entries take about 12,000 cycles, since the merge breaks ties among empties toward the lowest partition; the `heavy` run assumes 4 tile rows.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, SymbiYosys, OpenROAD and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, jq, and the ihp-sg13g2 kit in `$PDK_ROOT`.
Make `build/` a link to a folder outside the checkout before long runs; every stage reruns when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, heap proof, release check, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with `signoff run --early`, the top's synthesis with `signoff run --early`, the floorplan and scan target check, and the scan shift simulation of the placed partition, each own check also on its planted fault |
| `make signoff` | both levels from the sources to GDS and their views, `signoff run` on the partition and then the top, and every own check with its planted fault (`scripts/signoff_checks.sh`); it has not been run end to end, since the top's `drc` alone is expected to take hours (the partition's took 7,196 s), so the figures above come from the stage targets and `signoff run` by hand |
| `make bench` | every run of the top-level bench on the RTL |
| `make unit`, `make formal` | the unit benches of the heap, partition and AHB slave, and the slot-table proof |
| `make part-place`, `part-cts`, `part-route`, `part-eco`, `part-final`, `part-abstract` | the partition's stages; `part-final` writes `build/tkx_part/6_final.{odb,def,v,spef,gds}` and `part-abstract` its LEF and Liberty per corner |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top's stages, on the partition's views |
