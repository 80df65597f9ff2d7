# Perthite-ITD

Perthite-ITD is the instance transform decoder and cache that sits beside the traversal unit of each ray-tracing
core. Four lanes look up instances by a 24-bit ID and receive, with their 8-bit tag, the instance's inverse
world-to-object 3x4 matrix (twelve FP32 words) and 64 attribute bits. Misses are fetched over a 256-bit fill
interface, decoded from a full or quantized record, inverted and written into one of eight 64x256 SRAM banks. An
AHB-Lite slave on its own clock holds the enable, starts invalidate-all and reads the hit and miss counters. The block
is hardened flat in ASAP7 for 1.1 GHz.

![Run L2 routed, from the flow's final report](runs/trial14_route.png)

**Status: not signed off.** Release 1.0 (tag v1.0) is run K. Since the release, run L (`make signoff` from a clean
checkout of commit 4ea96c9 in an empty build folder, resumed once at the repair after global route on commit de65d31)
carries the M5 offset that clears the SRAM sides, the ECO's dont-use list, clock-driver sizing in rounds and ECO
margins. Its router and LVS leave no fault, and IR drop falls to 0.63% and 0.78%. Its ECO, at 20 ps of hold margin,
inserted 13,129 hold buffers, and the nets it changed took detours in their incremental global route, so its sign-off
reads -515.0 ps of setup. Run L2 repeats the ECO on run L's routed database at 10 ps (commit 6523f0c) and is the best
run so far: func setup -103.7 ps at SS (206 endpoints, TNS -5.73 ns), +126.6 ps at TT and +234.3 ps at FF; hold
-25.2 ps at SS, -16.2 ps at TT and -12.3 ps at FF on 3 to 9 scan inputs; data slew over the limit on 12 pins at SS;
clock-pin slew and port-register skew, routing, LVS, DRC on sign-off's windows, IR drop, equivalence, gate-level simulation and the mutants pass. The records
are runs/trial13.rst (run K) and runs/trial14.rst (runs L and L2); signoff/pending holds each miss with its cause.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk` at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 909 ps | fails: WNS -103.7 ps, TNS -5.73 ns (206 endpoints) in func at SS, worst at a lane's clock-gate enable; +126.6 ps at TT, +234.3 ps at FF; shift +4.88 ns | run L2, sign-off (runs/trial14.rst) |
| Core clock, run J (before the ECO worked) | 909 ps | WNS -82.6 ps, TNS -25.05 ns (968 endpoints) in func at SS, at clock-gate enables | run J, sign-off at commit b5896dd (runs/trial12.rst) |
| Fabric clock `hclk` | 2.0 ns, 60 ps uncertainty | meets, worst +360.6 ps at SS (to `hrdata[31]`) | run K, sign-off |
| Hold at FF, 8 ps uncertainty | no violation | fails: -12.3 ps at FF on 9 endpoints, -25.2 ps at SS and -16.2 ps at TT on 3, scan inputs in bank 3, in func and shift | run L2, sign-off |
| Lookups per cycle, four lanes on distinct free banks | 4.0 | 4.000 | bench run test=workload |
| Decoded records per cycle, fill phase, 32-cycle fill latency | at least 0.25 | 0.250 | bench run test=workload |
| Decoded records per cycle, one lane missing alone, a new ID every cycle | at least 0.25 | 0.250 over 320 records (0.170 on the frozen RTL) | bench run test=workload |
| Hit latency without contention | at most 7 cycles | 7 | bench run test=workload |
| Outline | about 1.8:1, 48% starting utilization | core 329.616 x 183.06 um (1.80:1), die 333.936 x 187.38 um, 48.0% at floorplan | run F, scripts/check_targets.py |
| Signal layers | M1 to M7 | routed on M2 to M7 with no router fault before or after the ECO; routing and LVS pass; DRC passes on sign-off's sampled windows | runs L and L2, sign-off |
| Static IR drop, 2 mW per SRAM | within 2% per rail | 0.63% (3.99 mV) on VDD and 0.78% (4.90 mV) on VSS from the bump sites of the integration notes (run K, before the M5 offset: 0.90% and 0.97%) | run L, sign-off |
| Power, sustained workload at SS | none set | 80.4 mW, of which SRAMs 42.3 mW and clock network 7.5 mW | run K, sign-off |
| SLVT share | at most 35% of cells | 15.0% (18,552 of 124,078) on the final database | run L2, scripts/check_targets.py |
| Scan | 8 balanced chains | 8 chains, one of 2,594 flops and seven of 2,593 | run K, chain table of the hand-off views |
| Port-register clock skew | within 5% of the period (45.5 ps) of the mean | meets by sign-off at every corner (run L: 267.5 ps after its ECO's detours) | run L2, sign-off |
| Clock-pin slew at TT | at most 60 ps | meets by sign-off on every register pin (run L, before the ECO's hold margin went back to 10 ps: 104.1 ps on 7 pins) | run L2, sign-off |
| Clock tree, routed | insertion at most 350 ps, skew at most 50 ps, gate lead at most 30 ps beyond the gate, clock-pin slew at most 60 ps at TT | fails: insertion 391.0 ps, skew 60.4 ps at SS (41.0 ps at FF passes), slew 78.7 ps on 2 clock-gate pins at TT; gate lead 12.6 ps passes | run L2, `make clock-tree` on the final database |
| Setup and hold at global route, after repair | within about 30 ps, no hold miss | setup +24.4 ps (margin 40 ps), hold +8.6 ps; routed -52.2 ps before the ECO, +0.8 ps after the ECO's repair on extracted parasitics, -127.1 ps after its route | run K, flow/grt_repair.tcl and flow/eco.tcl (runs/trial13.rst) |
| Pin order | the plan's order, top edge M5/M7 | 2,249 top pins in order, 107 bottom pins | run F, scripts/check_targets.py |
| Size | about 50,000 placed cells (the specification's ceiling is 100,000) | 104,904 cells after synthesis by sign-off's count, 125,305 placed after the tree, repair and ECO | run K, sign-off |
| Gate-level simulation, random power-up states | every bench run passes | passes (24 of 25 items; the 25th is run J's pending row, now removed) | run K, sign-off |
| Coverage | 90% of lines and branches | 100% of lines and branches, with three written exclusions | `signoff run --only lock,design,bench,coverage,mutants` on the RTL of run J |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on the RTL of run J |

The cell count is about twice the plan's estimate. The registers the plan names hold about 20,000 bits (the plan
assumed 10,000), and the decoder's six 24x24 multipliers, reciprocal and rotation unit take about 42,000 cells at
909 ps. NUM_BANKS is 8, because the four lookups a cycle that the specification requires need eight banks.

## RTL freeze

The RTL is frozen at commit a2e992a, with the outline below. Later RTL changes need a reason from a report, a
review or a failing test, and coverage is part of the test command.

| Item | Frozen value |
|---|---|
| Cells after synthesis | 104,970 (27,205 um2 with the SRAMs), run F |
| Core | 329.616 x 183.06 um at (2.16, 2.16), 6104 sites by 678 rows, 1.80:1 |
| Die | 333.936 x 187.38 um |
| Starting utilization | 48.0% at floorplan, with the scan flops and SRAMs |

The first RTL change after the freeze is the fix of review finding R25 (doc/design_review.rst), in `itd_missq`.
While one of its lookups was named, a lane that missed alone was admitted about once per reissue round trip, and at
the rated fill latency it decoded 0.170 records per cycle over 320 new IDs (0.190 over 96). With the fix it decodes
0.250 in both bench phases, and every other bench run, the four-state check and coverage pass. The write grant now
also selects the miss queue's admission, as the last step, so that a miss can take over the entry whose write is
granted in its decision cycle. In a logic-only timing check of the synthesized netlist at SS (ideal clocks, no
wires), the longest path from the registers behind `wr_grant` into the miss queue ends at the waiter slots'
clock-gate enables with 303 ps of slack, against 335 ps for the frozen RTL, and synthesis gives 104,610 cells
(27,191 um2 with the SRAMs). Runs F3 and G were made on the frozen RTL.

The second change makes `fill_rsp_ready` the output of a register, `fill_ready_port_n` in `itd_decode`, which loads
the next-cycle value of the old expression and stays out of the decoder's fence so that it can be placed under its
pin. The decoder now takes its reset from a register one cycle behind the core reset, so the port is low in every
cycle in which the decoder is in reset. Run F3's miss (-61.7 ps at SS) ran from the core reset synchronizer through
the reset buffer tree to the pin. Both changes are in run J, whose bench, four-state check, coverage (100%) and
mutants (26 of 30, 20 of 20 in control) pass on this RTL.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (`perthite_itd` and the `itd_*` units) |
| tb/ | top-level testbench, decoder unit testbench, four-state and scan shift simulations, SRAM model |
| model/ | decoder reference model (Python) and the protocol's two Murphi models |
| tests/cases/ | decoder records generated by the reference model and its edge-case generator, and the planted faults that `make model-faults` runs on the protocol models |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's SDC |
| flow/ | ORFS settings and the block's floorplan, pin, power-grid, scan, clock, global-route, ECO and hand-off scripts |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | run scripts of the checks above, the target check, the port-register clock check, the hand-off read-back and the layout picture |
| doc/ | specification, interface, decoder, protocol, integration notes and design review |
| runs/ | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the block off.
It also needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and the ASAP7 kit. `make model` also needs Debian's `rumur`.

`make port-clocks` (scripts/check_port_clocks.tcl) is the project's own check of clock arrival at the port
registers, one OpenROAD session per corner, and `make clock-tree` (scripts/check_clock_tree.tcl) checks the tree's
figures. Both fail on a database with neither global routes nor a SPEF unless placement estimates are asked for. `scripts/check_targets.py` checks utilization, outline, SRAM placement,
pins, chains, routing layers and the SLVT share.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (1,586 s for `.ci/run` on a clean checkout of commit 822b4c8 with an empty HOME): `signoff run --only lock,design,bench,coverage,mutants -j 8`, the four-state check, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make synth`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow by stage: `cts` builds the clock tree with `flow/clock_tree.py` and repairs against it, `global-route` routes, sizes the tree again on global-route parasitics and repairs (flow/grt_repair.tcl), `route` is the detailed route at a pinned thread count, and `eco` repairs on extracted parasitics, routes the changed nets globally and then routes every net again from its guides |
| `make clock-tree` | the clock figures on the global-route database by default (`DATABASE=` for another): insertion, skew and gate lead at SS, slew at TT, skew at FF, and `make port-clocks` |
| `make bench`, `make test-units`, `make xcheck`, `make scan-sim`, `make model`, `make model-faults` | the full-chip testbench, the decoder's unit testbench, the four-state check, the scan shift simulation, the protocol models and their planted faults |
| `make port-clocks` | clock arrival at the port registers at SS and FF, on the clock-tree database by default |
| `make signoff` | the whole flow to GDS with the ECO, a full `signoff run --record` in both modes, and the project's own checks (four-state check, scan shift simulation, target check, clock figures) |
| `make handoff WORK_HOME=<run>` | GDS, LEF abstract, netlists with and without supplies, SPEF, SS and FF timing models, boundary SDC by mode and corner, the pin table and the chain table, in build/handoff, from a run that has reached GDS; the flow is never started |
| `make handoff-check` | reads the views back as an integrator would (OpenROAD, KLayout) and compares the timing models with the block's own timing of the netlist and SPEF |

## Open items

See `signoff/pending` for each miss with its figure and cause, from runs L and L2. Setup at SS (-103.7 ps), hold
(-25.2 ps at SS, -12.3 ps at FF) and data slew (12 pins) are what the ECO's route from the guides leaves after its
repair had reached -2.1 ps and +10.0 ps; runs/trial14.rst gives the changes that the next run needs (a detour check
on every changed net, or a full global route, and clock drivers sized before the ECO). Clock-pin slew and
port-register skew meet in run L2 (sign-off's clocks check passes; they missed in run L). The clock tree misses insertion and skew at global
route: it loses its balance on the tree nets that cross an SRAM, and two changes that kept taps and branches off the
SRAMs made it worse (runs/trial14.rst). Four mutants survive with no legal stimulus, for the reasons given in
doc/design_review.rst: itd_cdc.sv:106, itd_round.sv:100, and itd_missq.sv:1028 and :1041. Run L's whole sign-off is
SIGNOFF FAIL with 23 checks passing (routing and LVS failed only on their pending rows, removed since; open slack,
clocks and electrical). Of the project's own checks on run L, the scan shift simulation, the four-state check and the
target check pass (SLVT 13.6%, 18,552 of 136,610 cells), and the clock figures fail (insertion 657.6 ps, skew
323.8 ps). Run K's scan shift simulation and release bars were not read. Run L2's whole sign-off is
SIGNOFF FAIL with 25 checks passing: clocks failed only on run L's pending row (removed since), and slack and
electrical are open. runs/signoff.csv comes from run L2's sign-off: power 80.4 mW (SRAMs 42.3 mW, clock 7.5 mW), IR
0.64% (4.04 mV) on VDD and 0.78% (4.90 mV) on VSS, 124,078 placed cells, 1.51 m of wire, clock-pin slew 58.7 ps at
TT, port-register skew 30.8 ps. Of run L2's own checks, the scan shift
simulation (8 chains, 2,593 and 2,594 flops), the four-state check and the target check (14 items, SLVT 15.0%, 18,552
of 124,078 cells) pass, and the clock figures fail: insertion 391.0 ps and skew 60.4 ps at SS, 41.0 ps at FF, and
78.7 ps of slew at TT on 2 clock-gate clock pins (`make clock-tree` on its final database).
