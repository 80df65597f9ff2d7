Trial 12: run J, the RTL with R25 and the fill ready register, on the designed tree
====================================================================================

Run J is the closure run. Its RTL is main at commit fadf146 (R25 fixed in the miss queue, ``fill_rsp_ready`` from
a register), synthesized, placed and scanned by the flow of commit 9057283 (work folder build/runJ, 4 threads up to
global routing). The tree is ``flow/clock_tree.py`` with leaves of 24 registers within 40 um and at most 12 branches
a tap, and global routing keeps 40% of M2 in reserve (30% before).

Clock tree
----------

The builder cut the sinks into 16 regions with 23 taps, and gave 1,404 clock gates (1,153 of them clones) and 117
ungated leaves. Balanced on placement estimates, the leaf drivers' mean arrivals lay from 326.1 to 369.7 ps. Figures
by ``scripts/check_clock_tree.tcl`` and ``scripts/check_port_clocks.tcl`` on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - After global route
     - Sized again on global-route parasitics
   * - insertion delay at SS
     - 350 ps
     - 362.9 ps
     - 366.7 ps
   * - skew among ``clk`` registers at SS
     - 50 ps
     - 69.6 ps
     - 59.6 ps
   * - port-register skew from the mean, SS and FF
     - 45.4 ps
     - 26.2 and 21.4 ps
     - 25.4 and 16.5 ps
   * - skew among ``clk`` registers at FF
     - 50 ps (held by the check)
     - not read
     - 57.0 ps
   * - gate lead beyond the gate's delay
     - 30 ps
     - 12.8 ps
     - 12.9 ps
   * - slew at clock pins, TT
     - 60 ps
     - 89.3 ps on 2 clock-gate pins
     - 89.3 ps on the same 2 pins
   * - ``hclk`` skew and insertion at SS
     -
     - 4.3 and 155.3 ps
     - 4.3 and 155.3 ps

Splitting the taps took the skew at global route from 139.2 ps (tree t11, runs/trial11.rst) to 69.6 ps, and the
port-register skew from 71.5 ps (run F3) to 26.2 ps. The tree still misses insertion, skew and slew. The two slow
pins are clock gates of bank 1's beat registers on one branch; the branch sizing allowed 120 ps of slew at SS on the
tree's own nets, which reaches clock-gate pins. The script now holds branch nets to the register pins' limit.

.. image:: trial12_clock.png

Run J's tree after sizing on global-route parasitics, drawn as in trial 11.

Timing at global route
----------------------

Global routing ended with no overflow after 18 extra iterations. M2 demand fell from 461,706 to 425,918 tracks
against run H's route of tree t11. Before repair, setup at SS read -176.8 ps (TNS -27.1 ns) and hold -9.1 ps. The
worst path ends at a miss-queue clock gate's enable, whose net carried 508 ps of slew: the enable now reaches many
clones, and the gate's clock arrives a stage before its registers' (review finding K1).

.. code-block:: text

   missq.picked_valid$_SDFF_PN0_/CLK   clock network delay 355.9
   _97787_/Y (OAI21x1)        fanout 2   32.2 fF   slew 507.7   delay 212.0   1191.8
   missq.lane_fifo[3].slot[1].gate.icg/ENA                                  1255.6
   missq.lane_fifo[3].slot[1].gate.icg/CLK    clock network delay 255.2
   slack -187.4 (before the tree was sized again)

Repair at global route
----------------------

``flow/grt_repair.tcl`` repaired on global-route parasitics with both corners loaded. Its first version, with each
repair inside an incremental routing window of its own, stopped in setup repair on GRT-0228 (an edge usage of
65,535, after warnings that routes could not be restored from guides for new nets). The resizer routes the nets that
it changes itself, so the stage now runs each repair outside a window and opens one only to legalize and route what
legalization moved.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Setup TNS
     - Worst hold, either corner
   * - before repair
     - -176.8 ps
     - -27.08 ns
     - -9.1 ps
   * - after slew, capacitance and fanout
     - -110.2 ps
     - -19.44 ns
     - -9.1 ps
   * - after setup
     - -24.5 ps
     - -0.87 ns
     - -9.1 ps
   * - after hold (10 ps margin)
     - -24.5 ps
     - -0.87 ns
     - +9.0 ps

Two data pins stay over their slew limit (worst 356.9 ps against 320 ps). The clock figures did not change. With no
overflow, setup within 30 ps and no hold miss on global-route parasitics, detailed routing was started at 8 threads.

Detailed route
--------------

The detailed route ran at 8 threads (pinned by ``DETAILED_ROUTE_THREADS``) in 69.5 minutes with a peak of 26.4 GB,
where run G's took 133 minutes and 47.5 GB at the same thread count. Its first iteration left 61,112 violations
(run G 58,088), again mostly on M2:

.. code-block:: text

   Viol/Layer      M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing 1385      0   1509      0   3759      0   1230      0    223      0    832      0     91
   Recheck         31      0   6626      0   4520      0   1609      0    566      0    275      0     98
   Short            0      1   5786    331   2618     77   2211     39    402     19    423     16     69
   eolKeepOut       0      0  12132      0   3368      0   3823      0    603      0    188      0     72

The first iteration's memory rises and falls within the iteration (run G: 15.8 GB at 10%, 33.7 GB at 30%, 31.4 GB at
40%, 42.3 GB at the end) and does not follow the thread count (run F3 reached about 47 GB at 6 and at 10 threads), so
it is held by the batch of clip workers in flight rather than by the routed design. Writing the maze log is not the
cause: run G's database routed without ``-output_maze`` used 14.6 GB at 10%, against 15.8 GB with it. Run J differs
from run G in its RTL, its tree and a 40% M2 reserve at once, so which of them halved the memory is not isolated. The
violation count did not fall with the larger M2 reserve.

The route ended after 20 iterations with 6 violations left, unchanged from the eighth: five M6 spacing faults and one
M6 short between signal wires and the VDD and VSS straps at the SRAM edges x = 106 um and x = 138.3 um, between
y = 80.9 and 84.4 um.

ECO
---

``flow/eco.tcl`` ran on the routed database with extracted parasitics read for both corners. Before it, setup at SS
read -82.6 ps (TNS -25.05 ns) on the flow's SDC, against -24.5 ps on global-route parasitics, and hold +1.4 ps. It
sized up 188 clock drivers whose pins saw more than 60 ps at SS, inserted 78 buffers for slew and capacitance,
resized 150 cells for setup (WNS -32.8 ps in the repair's own report) and inserted 283 hold buffers, then routed
1,536 touched nets. The detailed route did not work incrementally: its first iteration reported 2.6 million
violations at 30% and 5.8 million at 80%, with 4,617 "marker bloat" warnings, reached 35 GB, and stopped on DRT-1231
(``gen_lane[0].lane_front.beat0_hold[37]$_DFF_P_/SE`` has no access point). No ECO database was written. The final
stage and GDS were then run on the routed database without the ECO.

Sign-off
--------

The final stage and GDS were run on the route without the ECO, and a whole ``signoff run --record`` in both modes
judged it (build/signoff/runJ, commit b5896dd, -j 8, 31 minutes): SIGNOFF FAIL, 22 checks passing, gatesim, routing
and LVS failing, and slack, clocks and electrical open on the pending rows of run F3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F3 (trial 9)
     - Run J
   * - setup, func, SS / TT / FF
     - -305.5 / -45.0 / +90.5 ps
     - -82.6 / +113.1 / +216.7 ps
   * - setup TNS and endpoints, func, SS
     - -115.3 ns, 1,488
     - -25.05 ns, 968
   * - hold, func, SS / TT / FF
     - -202.5 / -194.4 / -194.2 ps
     - +9.3 / +10.3 / +1.4 ps
   * - hold, shift, SS / TT / FF
     - within 2 ps of func
     - -40.7 / -34.5 / -30.5 ps, 2 endpoints (``rst_n`` into the core reset synchronizer)
   * - port-register skew (sign-off's figure)
     - 71.5 ps at SS
     - 36.9 ps, passes
   * - clock-pin slew at TT
     - 153.6 ps on 235 pins
     - 60.9 ps on 4 pins
   * - data slew at SS
     - 1,047 pins, worst 683 ps
     - 504 pins, worst 471.4 ps
   * - capacitance
     - 1 to 2 pins
     - passes
   * - router faults, LVS
     - 0, passes
     - 6 on M6, 1 short
   * - IR drop, power at SS
     - 0.89%, 84.4 mW
     - 0.90%, 80.2 mW (clock network 7.6 mW, was 11.6)
   * - cells placed, SLVT share
     - 120,596, 16.3%
     - 123,359, 14.7%

The worst setup path ends at a clock gate's enable, ``decode/out_empty`` to ``missq.waiter_store[60].gate.icg/ENA``,
as at global route. Gate-level simulation failed from some random power-up states: the AHB slave's ``data_valid``
is not reset, so that an address phase captured while the synchronized reset is still asserted survives it (review
finding R23), and a ``data_valid`` that powers up set holds ``hreadyout`` low, and with it ``hready``, through the
whole fabric reset. Run F3's netlist happened to pass from the same seeds. The fix drops a transfer that is still
held at a second reset edge, which a transfer captured after ``hresetn`` rises never is.

The project's own checks on run J: the scan shift simulation passes every chain once the testbench models every
clock gate size that the tree uses (it had modelled ``ICGx1`` only); the target check passes 13 of 13; ``make
clock-tree`` on the final SPEF fails insertion (372.8 ps), skew (68.8 ps at SS, 57.0 ps at FF) and slew at 6
clock-gate pins (84.8 ps at TT), and the port registers pass (31.0 ps at SS, 19.5 ps at FF).

The ECO's detailed route read guides for every net (1,528,966, against 1,522,689 in the main route) while the
routed wires were still in place, so it routed the whole design again on top of its own wires, which is where the
millions of violations come from. The next attempt destroys every wire and keeps the guides that the incremental
global route leaves, which makes the ECO's detailed route a full route from those guides (about 70 minutes and
26 GB on this design).
