# Perthite-ITD

Perthite-ITD is the instance transform decoder and cache that sits beside the traversal unit of each ray-tracing
core. Four lanes look up instances by a 24-bit ID and receive, with their 8-bit tag, the instance's inverse
world-to-object 3x4 matrix (twelve FP32 words) and 64 attribute bits. Misses are fetched over a 256-bit fill
interface, decoded from a full or quantized record, inverted and written into one of eight 64x256 SRAM banks. An
AHB-Lite slave on its own clock holds the enable, starts invalidate-all and reads the hit and miss counters. The block
is hardened flat in ASAP7 for 1.1 GHz.

![Run R routed, from the flow's final report](runs/trial20_route.png)

**Status: SIGNOFF PASS (run R) at commit 541dd3f.** Run R is `make gds` from a clean checkout of commit 156edcb
in an empty build folder, brought forward to commit 541dd3f before sign-off by commits that no stage of the flow
reads, and then the sign-off and own checks of `make signoff` (sign-off at 12 jobs), each run once, whole
(runs/trial20.rst). Its whole
`signoff run --record` in both modes gives SIGNOFF PASS with 28 checks passing. In shift mode hold is checked from
`clk` to `hclk`; the path from the lockup latch `scan_lockup` to the first `hclk` flop of chain 2
(`ahb.cdc.snap_misses[31]`) meets it by 5,214.3 ps at SS, 5,171.7 ps at TT and 5,145.3 ps at FF. Of the project's
own checks, the four-state check, the scan shift simulation and the target check pass; the clock-tree figures fail
their design table (insertion 391.0 ps and skew 71.5 ps at SS, 2 clock-gate pins at 78.7 ps of slew at TT; see Open
items), so the block's clock tree is not what the plan asked for, although sign-off's clock checks pass. A zoned tree
that meets the whole table at global route (runs/trial19.rst) is in the flow script behind switches that are off by
default, and has not been routed. `make handoff` and `make handoff-check` pass on run R.

The last release, 1.1 (tag v1.1, commit ce3336b), is run P (runs/trial17.rst): the same flow and layout figures,
signed off with shift-mode constraints that left hold from `clk` to `hclk` unchecked. Release 1.0 (tag v1.0, commit
6ea431d) was run K, which was not signed off.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk` at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 909 ps | meets: WNS +1.6 ps in func at SS (`missq.waiter_state[43]` to a clock-gate enable of the miss queue), +182.6 ps at TT, +234.0 ps at FF; output setup +49.4 ps at SS; shift at least +4.88 ns | run R, sign-off (runs/trial20.rst) |
| Core clock, run J (before the ECO worked) | 909 ps | WNS -82.6 ps, TNS -25.05 ns (968 endpoints) in func at SS, at clock-gate enables | run J, sign-off at commit b5896dd (runs/trial12.rst) |
| Fabric clock `hclk` | 2.0 ns, 60 ps uncertainty | meets, worst +360.6 ps at SS (to `hrdata[31]`) | run K, sign-off |
| Hold at FF, 8 ps uncertainty | no violation | meets: +1.3 ps at FF, +4.7 ps at SS, +5.6 ps at TT, in func and shift; in shift `scan_lockup` to the first `hclk` flop of chain 2 +5,145.3 ps at FF; output hold +46.0 ps at FF | run R, sign-off |
| Lookups per cycle, four lanes on distinct free banks | 4.0 | 4.000 | bench run test=workload |
| Decoded records per cycle, fill phase, 32-cycle fill latency | at least 0.25 | 0.250 | bench run test=workload |
| Decoded records per cycle, one lane missing alone, a new ID every cycle | at least 0.25 | 0.250 over 320 records (0.170 on the frozen RTL) | bench run test=workload |
| Hit latency without contention | at most 7 cycles | 7 | bench run test=workload |
| Outline | about 1.8:1, 48% starting utilization | core 329.616 x 183.06 um (1.80:1), die 333.936 x 187.38 um, 48.0% at floorplan | run F, scripts/check_targets.py |
| Signal layers | M1 to M7 | routed on M2 to M7, 0 violations at the end of every detailed route (main, ECO and last-repair); routing, LVS and DRC on sign-off's windows pass | run R, sign-off |
| Static IR drop, 2 mW per SRAM | within 2% per rail | 0.64% (4.04 mV) on VDD and 0.78% (4.90 mV) on VSS from the bump sites of the integration notes (estimates: the SRAM power is an allowance on a typical-only view) | run R, sign-off |
| Power, sustained workload at SS | none set | 80.5 mW, of which SRAMs 42.3 mW and clock network 7.5 mW (an estimate, as above) | run R, sign-off |
| SLVT share | at most 35% of cells | 15.2% (18,825 of 124,084) | run R, scripts/check_targets.py |
| Scan | 8 balanced chains | 8 chains, one of 2,594 flops and seven of 2,593 | run K, chain table of the hand-off views |
| Port-register clock skew | within 5% of the period (45.5 ps) of the mean | meets by sign-off at every corner: 25.6 ps at SS, 21.8 ps at TT, 19.9 ps at FF for `clk` | run R, sign-off |
| Clock-pin slew at TT | at most 60 ps | meets by sign-off on every register pin, worst 58.7 ps | run R, sign-off |
| Clock tree, routed | insertion at most 350 ps, skew at most 50 ps, gate lead at most 30 ps beyond the gate, clock-pin slew at most 60 ps at TT | fails: insertion 391.0 ps, skew 71.5 ps at SS (60.4 ps before the last-repair stage clocked `decode/out_empty` 41.6 ps early on purpose), slew 78.7 ps on 2 clock-gate pins at TT; gate lead 12.6 ps passes | run R (as run P), `make clock-tree` on the final database |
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
| `make synth`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make vt`, `make final`, `make fix`, `make gds` | the flow by stage: `cts` builds the clock tree with `flow/clock_tree.py` and repairs against it, `global-route` routes, sizes the tree again on global-route parasitics and repairs (flow/grt_repair.tcl), `route` is the detailed route at a pinned thread count, `eco` repairs on extracted parasitics, routes the changed nets globally and then routes every net again from its guides, and `vt` swaps cells between threshold flavors on the ECO's extraction (flow/vt_swap.tcl) and applies the swaps to the routed database (flow/vt_apply.tcl), and `fix` makes the last repairs by rule and routes only the changed nets again (flow/fix.tcl) |
| `make clock-tree` | the clock figures on the global-route database by default (`DATABASE=` for another): insertion, skew and gate lead at SS, slew at TT, skew at FF, and `make port-clocks` |
| `make bench`, `make test-units`, `make xcheck`, `make scan-sim`, `make model`, `make model-faults` | the full-chip testbench, the decoder's unit testbench, the four-state check, the scan shift simulation, the protocol models and their planted faults |
| `make port-clocks` | clock arrival at the port registers at SS and FF, on the clock-tree database by default |
| `make signoff` | the whole flow to GDS with the ECO, a full `signoff run --record` in both modes, and the project's own checks (four-state check, scan shift simulation, target check, clock figures) |
| `make handoff WORK_HOME=<run>` | GDS, LEF abstract, netlists with and without supplies, SPEF, SS and FF timing models, boundary SDC by mode and corner, the pin table and the chain table, in build/handoff, from a run that has reached GDS; the flow is never started |
| `make handoff-check` | reads the views back as an integrator would (OpenROAD, KLayout) and compares the timing models with the block's own timing of the netlist and SPEF |

Every make run first gives each tracked file whose content is unchanged since the last make run in the same
`WORK_HOME` the date it had then (scripts/source_times.py, record in `WORK_HOME`/source_times.tsv). A fresh checkout
pointed at an earlier build folder therefore runs only the stages whose inputs' content changed, as far as the
Makefile's and the flow's own dependencies list them.

## Open items

signoff/pending holds only the project's own rows for the clock-tree figures (keys `clock_tree:*`, which `signoff`
does not judge): run R passes every check of `signoff`.

- The last-repair stage needed four runs on run O to route clean, each stopped by a pin without access point on a
  net that no change touched; the three nets are now listed in flow/fix_reroute.txt and runs P and R needed one run. Why
  those pins lose access in the incremental route is not understood.
- Setup at SS (+1.6 ps), hold at FF (+1.3 ps) and data slew (318.4 ps of 320 ps) pass with little room (run R, as run P).
- The released clock tree misses insertion (391.0 ps against 350 ps) and skew (71.5 ps against 50 ps at SS, run R's
  final database, as run P's; 394.5 ps and 100.6 ps on its global route): its paddings are sized on placement estimates and its
  global-route stage can only resize, so the tree nets that detour at global route leave it unbalanced. 11.1 ps of
  run P's skew is the last-repair stage's earlier clock at `decode/out_empty`. A zoned tree whose regions, taps and
  groups never cross an SRAM (`CLOCK_ZONES=1`, runs/trial18.rst) and whose global-route stage takes out its
  paddings, pads again from global-route arrivals, splits its late gates and branches and splits the root
  (`CLOCK_GRT_PADS=1 CLOCK_GRT_SPLIT=1`, runs/trial19.rst, tree Z5e) meets the plan's whole clock table at global
  route: insertion 339.7 ps, skew 27.9/29.8/36.6 ps at SS/TT/FF, clock-pin slew 48.0 ps at TT, port-register skew
  13.4 ps at SS. On the same placement the repair after global route starts at -93.1 ps of setup instead of run
  P's -223.5 ps (tree Z5d). These switches are off by default and no such tree has been routed or signed off, so
  the block as released still misses the table. Taking the tree into the flow needs the review findings of the
  zoned tree (N1 to N8) and of its global-route stage (G1 to G10, doc/design_review.rst) settled and a full run.
  These figures are the project's own check (`make clock-tree`), not sign-off's, and stand in signoff/pending as
  the project's own rows (`clock_tree:*`).
- Four mutants survive with no legal stimulus, for the reasons given in doc/design_review.rst: itd_cdc.sv:106,
  itd_round.sv:100, and itd_missq.sv:1028 and :1041.
