Trial 14: run L, the flow after release 1.0
===========================================

Run L is ``make signoff`` from a clean checkout of commit 4ea96c9 in an empty build folder on a new machine. Against
run K it carries the fixes that came after release 1.0: the ECO applies the dont-use list, the M5 straps keep 1 um
from every SRAM side (M5 offset 4.08 um), clock drivers in the ECO grow a size a round until none over 72 ps at SS
can, and the ECO repairs setup and hold with 15 and 20 ps of margin ahead of its route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis and placement
     - 20 min; 29,453 um2 at detailed placement (49%)
   * - tree on placement estimates
     - leaf drivers' mean arrivals 331.6 to 370.6 ps at SS
   * - repair after the tree
     - setup -527.7 ps to -0.23 ps, hold +7.3 ps
   * - global route
     - no overflow (M2 43.3% used), 1.78 m
   * - tree, sized again on global-route parasitics
     - leaf drivers' mean arrivals 348.4 to 432.1 ps at SS (run K: 336.4 to 404.4), 717 cells resized
   * - repair on global-route parasitics
     - setup -223.5 ps to +0.57 ps (margin 40 ps not reached), hold -33.5 ps to +7.8 ps; 1,006 buffers on 524 slew
       and capacitance nets, 98 buffers, 777 cells resized (613 to a faster Vt), 6 clones, 1,206 hold buffers
   * - detailed route, 12 threads
     - 66,148 violations in the first iteration, 0 after 11, 54.8 min, peak 27.9 GB (1,024% of a core)
   * - routed, extracted, SS
     - setup -81.3 ps (TNS -3.46 ns), hold -7.6 ps

The first attempt of the repair after global route stopped on GRT-0116: the incremental route after setup repair
ended with congestion, which the flow's incremental routes did not allow. Commit de65d31 lets them end with overflow
and hand it to the detailed router, as the main route does (``-allow_congestion``), and the same checkout resumed
at that step. Its count of congested edges read a report that the incremental route never writes, so it printed 0
while GRT-0115 warned of congestion after setup and after hold repair. The extent of that congestion was not
measured. Commit b6d950d removes the count. The detailed route that followed reached 0 violations, so no fault was
left where the congestion had been.

The tree lost more of its balance at global route than in run K, and setup before repair was 48.8 ps worse. The
margin of 40 ps that the repair asks for was not reached, so the routed database started the ECO 81.3 ps short.

ECO of run L
------------

The ECO read -81.3 ps of setup (TNS -3.46 ns) and -7.6 ps of hold on the extracted parasitics. Clock drivers grew in
three rounds (33, 3 and 1 drivers); ten drivers stayed over 72 ps at SS with no larger size of their kind, all
inside the tree (``clk_r2_tap0`` at 194.6 ps, ``clk_r8_tap0`` at 122.8 ps, ``clk_root`` at 105.4 ps) or clock gates
already at ICGx5 (72.2 to 75.9 ps). Setup repair reached -2.1 ps on 18 endpoints with 182 cells resized, 14
clones and 3 buffers. Hold repair at the margin of 20 ps found 14,301 endpoints under it and inserted 13,129 buffers
(+3.1% area) and still left ``sched.second_row[115]`` at -8.6 ps (RSZ-0064). The incremental global route then
routed 26,539 nets again, and the detailed route from the guides reached 0 violations (70,161 in its first
iteration).

The flow's final report read -515.0 ps of setup (TNS -255.5 ns). The worst path crosses two nets that the ECO
changed, each with its pins in a small box and its wire many times longer than before the ECO:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pins span (um)
     - Wire before the ECO (um)
     - Wire after the ECO (um)
     - Load after the ECO
   * - ``net38561``
     - ``rebuffer38562``, BUFx6f, with four loads that the ECO moved onto it
     - 41 x 7
     - 32.1
     - 470.0
     - 102.0 fF, 723 ps slew at ``place16305/A``
   * - ``net24336``
     - ``wire24337``, BUFx6f sized to BUFx12f
     - 41 x 9
     - 48.8
     - 367.6
     - 67.8 fF, 492 ps slew at a clock-gate enable

Both lie in the upper middle of the core, at y = 149 to 178 um between x = 121 and 186 um. The detailed router keeps
to the guides, so the detours come from the incremental global route, which routed the 26,539 changed nets in what
room the unchanged nets' guides left; it ended without overflow and without a warning. The guides themselves were
not read. The ECO's repair could not see the detours, because a net that repair makes has no parasitics (EST-0027,
wire load models) until it is routed.

A global route estimate does not stand in for extraction here. With every net of the routed database routed
incrementally from its guides, global-route parasitics read -26.6 ps of setup (TNS -0.45 ns) and -26.4 ps of hold,
against -81.3 ps and -7.6 ps extracted.

Commit 6523f0c sets the ECO's hold margin back to 10 ps, which took 847 buffers on run K.

Clock tree at global route, on run L's placement
------------------------------------------------

The tree of ``flow/clock_tree.py`` meets its table on placement estimates and loses it at global route. A per-level
breakdown of run L's tree before and after global routing puts the loss on the few tree nets whose loads lie across
an SRAM from their driver. The router takes them around the macro, to about twice their straight length, so their
wire delay is about three times the placement estimate. Every other tree net gains 0.8 to 3.4 ps. The root and arms
also cross SRAMs, but run straight on M6 and M7 and do not grow.

.. list-table::
   :header-rows: 1

   * - Level
     - Crosses an SRAM
     - Nets
     - Worst wire, placement (ps)
     - Worst wire, global route (ps)
     - Gain, mean and max (ps)
     - Worst slew at global route (ps)
   * - group
     - yes
     - 2
     - 17.8
     - 41.8
     - +23.9, +40.5
     - 195.2
   * - tap
     - yes
     - 4
     - 14.5
     - 30.0
     - +15.5, +46.3
     - 198.5
   * - branch
     - yes
     - 3
     - 5.8
     - 12.7
     - +7.0, +18.5
     - 96.4
   * - tap, branch, gate and leaf
     - no
     - 1,758
     -
     -
     - +0.8 to +3.4
     - under 80

Region 2, which straddles the column of banks 4 and 5, is the late end: its tap stage takes 122 to 129 ps against
about 65 ps elsewhere. The resize at global route then sized group 0 up, which made regions 0 and 1 the earliest and
spread the leaf drivers from 348.4 to 432.1 ps. Within a region, small clock-gate clones with one to three registers
arrive about 20 ps ahead of full gates.

Two changes were tried on copies of run L's tree (placement, global route and the resize at global route, without
the repair of ``flow/cts.tcl``), and both were worse:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion SS (ps)
     - Skew SS, FF (ps)
     - Gate lead (ps)
     - Slew TT (ps)
     - Port skew SS, FF (ps)
   * - run L's tree, own global route, resized
     - 373.0
     - 77.2, 70.8
     - 15.5
     - 82.3 (10 pins)
     - 29.3, 18.2
   * - tap and branch nets kept to one side of each SRAM, taps balanced singly, resized
     - 420.4
     - 119.6, 99.7
     - 15.2
     - 65.5 (6 pins)
     - 55.5 (fails), 42.2
   * - as above, and a repeater beside the group buffer for each tap across an SRAM, resized
     - 387.5
     - 105.2, 81.2
     - 13.8
     - 62.5 (7 pins)
     - 58.6 (fails), 45.9 (fails)

The first moved the crossing up to group 0's net, which then fed taps on both sides of two SRAM columns (59.7 ps of
wire, 316.8 ps of slew). The second shortened the group nets, but each crossing leg still routed at about twice its
span (108 um of span, 223 um routed on M4 to M7). Neither change is in the flow. What remains untried is a tree
whose lower levels never cross an SRAM: regions cut along the bank channels, each fed from an arm or group that runs
over the SRAMs on M6 and M7 as the arms do, or a layer range of M6 and M7 for every net that crosses a macro.

Sign-off of run L
-----------------

``signoff run --record`` on run L (build/signoff/final of its checkout, 83 min beside the ECO route of run L2) gives
SIGNOFF FAIL, 23 checks passing. Routing and LVS fail only on their pending rows, which nothing fails under any
more: the router and LVS leave no fault, so the M5 offset cleared the M6 faults of runs J and K. IR drop reads 0.63%
(3.99 mV) on VDD and 0.78% (4.90 mV) on VSS, against 0.90% and 0.97% in run K. DRC passes on sign-off's windows.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - func setup
     - -515.0 ps (1,022 endpoints)
     - -293.6 ps (679)
     - -173.5 ps (366)
   * - func hold
     - -232.5 ps (482)
     - -241.4 ps (731)
     - -248.5 ps (1,125)
   * - port-register skew, ``clk``
     - 267.5 ps (222 of 2,496)
     - 247.9 ps (151)
     - 236.1 ps (112)
   * - data slew
     - 985.8 ps (141 pins)
     - 966.1 ps (96)
     - 967.4 ps (98)

Clock-pin slew at TT reads 104.1 ps on 7 pins; capacitance passes. The worst hold runs between two registers of
``sched.lane_issue[3]`` whose clocks part at ``clk_group0``, and the capture clock arrives 329.7 ps later at
``clk_r3_branch8`` than at its tap ``clk_r3_tap1``. The ECO sized that tap from BUFx8 to BUFx24 in three rounds, so
its net was routed again incrementally: 158.6 um of wire before the ECO, 484.1 um after. The clock nets took the same
detours as the data nets. Power reads 81.2 mW.

Run L2: the ECO again at 10 ps of hold margin
---------------------------------------------

Run L2 is the ECO of commit 6523f0c on run L's routed database (a copy of run L's results in its own build folder),
followed by the final stage, GDS (``do-gds``) and ``signoff run --record``. Its stages up to the detailed route are
run L's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock drivers
     - 37 sized up, as in run L
   * - setup repair on extracted parasitics
     - -81.3 ps to -2.1 ps on 18 endpoints (margin 15 ps), as in run L
   * - hold repair, 10 ps margin
     - 498 endpoints under the margin, 597 buffers, +10.0 ps
   * - global route
     - 1,600 nets routed again incrementally, then the wires of 124,863 nets destroyed
   * - detailed route, 12 threads
     - 66,821 violations in the first iteration, 0 at the end, 42.0 min, peak 31.1 GB

Sign-off (build/signoff/final of run L2's checkout) gives SIGNOFF FAIL with 25 checks passing: clocks failed only on
run L's pending row, and slack and electrical are open. In both modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -103.7 ps (206 endpoints, TNS -5.73 ns)
     - +126.6 ps
     - +234.3 ps
     - -25.2 ps (3 endpoints)
     - -16.2 ps (3)
     - -12.3 ps (9)
   * - shift
     - +4.88 ns
     - +4.91 ns
     - +4.92 ns
     - -25.2 ps (3)
     - -16.2 ps (3)
     - -12.3 ps (9)

The worst setup path ends at a lane's clock-gate enable (``gen_bank[5].bank.beat0_select[1]`` to
``gen_lane[1].lane_front.hold_gate.icg_clone1166/ENA``), and the worst hold is a scan input inside bank 3
(``beat_data[168]`` to ``beat_data[223]/SI``). Data slew misses on 12 pins at SS (worst ``place22848/A``, 361.1 ps)
and on 2 and 3 pins at TT and FF. LVS and routing pass, with no short, open or router fault. IR drop reads 0.64% (4.04 mV) on VDD and
0.78% (4.90 mV) on VSS, power 80.4 mW. Sign-off's clocks check passes: clock-pin slew at TT and
port-register skew meet at every corner, and only the stale pending row of run L failed there.

The ECO's repair reached -2.1 ps of setup and +10.0 ps of hold, and the route from the guides moved them to -103.7 ps
and -25.2 ps. With the guides of the routed database alone, global-route parasitics read 55 ps better than
extraction (above), so the ECO cannot judge its own result before its route. What is left for the next run:

- every net that the ECO changes gets its detour checked after the incremental route (guide length against the pins'
  span), and a net that detours is routed again or its change undone;
- a full global route in place of the incremental one, since every wire is routed again anyway;
- clock drivers sized on the tree's own figures before the route, not in the ECO, whose incremental route can detour
  them (run L's ``clk_r3_tap1``).

.. image:: trial14_route.png

Run L2 routed, from the flow's final report.
