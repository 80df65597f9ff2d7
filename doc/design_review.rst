Design review
=============

The plan was read against the requirements by reviewers with no part in it, who worked concrete cases through it and
recomputed its budgets. Each finding below was fixed in the plan before design work started, except R9, which was
kept for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A lookup of ID X that reads its set just before X's fill write reaches the miss queue after X's replays were
       granted, merges into X's entry, and is then answered with a later record of that set or never answered.
     - serious
     - Merging into an entry ends when its write is granted. A replay compares the ID like any read, and a replay
       that misses is a new miss.
     - Pipeline model (a miss in the write-grant cycle and a late miss that opens a second entry). Bench runs
       test=late_merge and test=write_grant pass.
   * - R2
     - Entries held from miss until replay give about 16 cycles per record with four waiters, less than the fill and
       decoder latency, and one record per four cycles cannot hold.
     - serious
     - Entries are freed at the write grant and the waiters are kept in a separate list. The fill latency that the rate
       assumes is specified.
     - Bench run test=workload, fill phase with four waiters a record: 0.250 records per cycle at a 32-cycle fill
       latency, since the miss queue's rule 4 stopped keeping an entry idle (R22).
   * - R3
     - A record written with four waiters holds its bank until its replays end. The next record for another set of
       that bank waits and the rate falls to about 4.75 cycles per record.
     - serious
     - Only a write to the same bank and set waits for pending replays.
     - Bench run test=workload, fill phase with consecutive records to one bank: 0.250 records per cycle. A replay
       pending on the same bank and set can still hold a write for 7 to 12 cycles.
   * - R4
     - The decoder in a 44 x 103 um strip needs 83% local density, where its deepest logic must close at 1.1 GHz.
     - serious
     - The decoder gets the right strip (about 50 x 145 um, about 50% local density), and the miss queue moves to the
       top band.
     - Trials 1 and 2: the decoder fills the right strip; in trial 2 no decoder endpoint fails at placement.
   * - R5
     - A crossbar trunk in the centre column needs 1,792 vertical wires where about 1,300 tracks exist.
     - serious
     - No trunk. Each bank group's beats rise over its own macros, and the AND-OR sits beside the lanes.
     - Trial 1: global route of the placement ended with an overflow of 2 on M2 at 31.5% use. Trials 7 and 8: global
       route of the full design at 29% use, with three one-track overflows left in trial 8, none in the centre
       column.
   * - R6
     - The planned cells add to 55,500, and with about 12,000 cells added by the flow the 280 x 156 um outline is too
       small for 48% utilization.
     - serious
     - Estimates corrected to about 50,000 logic cells and 12,000 added cells, core about 290 x 161 um, re-derived from
       trial synthesis.
     - Trial 1 synthesis (98,690 cells, 15,160 um2 of cells with scan); the core was sized from it.
   * - R7
     - A fabric reset alone leaves the core's invalidate toggle out of step and starts a spurious invalidate, a counter
       read just after it returns a torn value, and a core reset during a counter read can end it OKAY with reset data.
     - serious
     - Each reset is synchronized into the other domain and resets both halves of every handshake. Core-backed
       accesses answer ERROR until a handshake has completed.
     - Bench runs test=core_reset and test=fabric_reset pass.
   * - R8
     - A synchronous reset does not reach a register behind a closed clock gate. ENABLE, miss-queue valid bits or
       ``laneN_rsp_valid`` can survive a reset or stay unknown.
     - serious
     - Every clock-gate enable includes its domain's reset, and valid bits and state flops are never gated.
     - Four-state Icarus check (scripts/run_xcheck.sh) on the full top: no unknown control output in 598 core cycles.
   * - R9
     - The rotation is not divided by the quaternion norm, so a Q1.15 identity gives a diagonal of 1 - 2\ :sup:`-14`
       and the result differs from the exact inverse.
     - serious as reported
     - Not adopted, because the requirements fix the homogeneous form. The error bound and the zero quaternion case
       are specified.
     - Reference model's check against an exact inverse over 38,170 words; identity, rotations and special values in
       tests/cases/records.hex, checked by the decoder unit testbench and the bench.
   * - R10
     - With ``scan_en`` held constant in both modes, signoff rejects the scan enable and shift-mode hold through the
       clock gates is never timed.
     - minor
     - ``scan_en`` is free and timed as an input in shift mode.
     - Trial 9: the whole sign-off run of the routed design in both modes. Shift setup passes by 4.8 ns at SS.
   * - R11
     - Scan shift writes the SRAMs and leaves the valid flops arbitrary, and functional mode after scan can hit stale
       sets.
     - minor
     - SRAM enables are held off while ``scan_en`` is high, and a core reset is required after scan.
     - Scan shift simulation on trial 9's final netlist: no SRAM enable during shift, then a reset and a lookup.
   * - R12
     - With a synchronized reset, the ready outputs stay high while the logic behind them is already in reset.
     - minor
     - ``laneN_req_ready`` is AND-ed with the negated core reset. ``fill_rsp_ready`` comes from a flop cleared by the
       core reset, and the decoder behind it is reset one cycle later.
     - Bench assertions on laneN_req_ready during the core reset and on fill_rsp_ready during the decoder's reset, in
       every run.
   * - R13
     - A replay's answer reaches a lane that has no record of its tag, and the hit flag has no wire.
     - minor
     - The beats carry the hit flag, and beat 1 carries the tag.
     - Bench run test=merge passes.
   * - R14
     - Two counter reads take two snapshots, and counting at the banks counts a cold lookup both as a miss and as a
       hit.
     - minor
     - Both counters are sampled at one instant, and each lookup is counted once at its first bank read.
     - Bench run test=counters passes.
   * - R15
     - A gated lane output register holds ``laneN_rsp_valid`` high after its clock stops, and a response repeats.
     - minor
     - Valid bits are never gated (R8).
     - Bench scoreboard in every run: each tag answered exactly once.
   * - R16
     - With four banks and the set fixed at ``id[7:3]``, consecutive IDs use only half the sets.
     - minor
     - The set is the five ID bits above the bank bits.
     - Not applicable: NUM_BANKS is 8.
   * - R17
     - At four lookups per cycle every bank cycle is used. Fills and replays in the same window lower the rate and
       delay hits past 7 cycles.
     - minor
     - The workload runs in phases (hits, fills, mixed), and a lookup held back by a write or a replay is contention.
     - Bench run test=workload runs hit, fill and mixed phases; the hit phase gives 4.000 lookups per cycle and a
       latency of 7.
   * - R18
     - The SRAM's 50 ps input hold at FF exceeds what a flop beside it provides.
     - minor
     - The SRAM clocks run about 20 ps ahead of their input registers, and the channels keep room for hold buffers.
     - flow/cts.tcl hangs each SRAM clock pin on the register tree at about 20 ps ahead of its earliest input
       register (trial 8: each within 7 ps of its target). Hold at FF after routing is not measured yet.
   * - R19
     - Two SRAMs and a 33 um channel fill a 100 um group with no room for halos, and the die was given as the core.
     - minor
     - Groups of 104 um with 2 um halos, and the die is the core plus the power ring.
     - scripts/check_targets.py (halo, rows and channel items) on trials 1 and 2.
   * - R20
     - The registers named in the plan add to about 10,000 flops, not 9,000.
     - minor
     - About 10,000 flops in eight chains of about 1,250.
     - Trial 9: 20,743 flops in 8 chains of 2,592 to 2,593 (scripts/check_targets.py on the final database); the
       scan shift simulation on its final netlist passes every chain.

Second reading
--------------

A second reading of the corrected plan found four more faults. Their fixes are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R21
     - A replay misses while every miss-queue entry is taken. It cannot be rejected to its lane, which dropped the
       lookup when the miss was accepted, so its answer is lost.
     - serious
     - The miss queue keeps the waiter of every replay until the replay hits and never rejects a replay. A replay
       without a free entry takes the next one that is freed.
     - Message model reaches a replay that misses with the miss queue full; the pipeline model never reaches it from
       the ports. An assertion in ``itd_missq`` fails any bench run in which a replay misses, and no run does. The
       pipeline model asserts that no replay misses and passes at its size (1,268,435 states); the assertion fails
       when every fill write is sent to bank 1 (``make model-faults``).
   * - R22
     - A lane's rejected lookup is reissued, but each entry freed in the meantime goes to a new miss from another lane,
       so the lookup can wait without bound.
     - serious
     - The miss queue names one rejected lookup at a time, in turn over the lanes' in-flight slots. The named
       lookup's reissue waits at its FIFO head, and while it waits no other miss may take the last free entry or the
       last spare waiter slots (rule 4 of the miss path). This replaced a first fix that kept an entry free for the
       whole reissue round trip, which cost the fill phase its margin (0.248 records per cycle).
     - Pipeline model's checks that a named reissue is admitted when picked and is rejected at most twice while named
       (both fail with the naming rule removed); bench run test=starvation passes. Removing the guard alone is caught by
       the message model, which decides the named reissue a step after its pick.
   * - R23
     - An AHB access whose address phase falls in the first cycle after ``hresetn`` rises meets a slave still held by
       its synchronized reset and is lost without an error.
     - serious
     - The address phase is captured by flops that the synchronized reset does not hold, and the access is performed,
       with wait states, when the reset ends. Because those flops can also power up holding a transfer, which would
       keep ``hreadyout`` low through the whole reset, a transfer still held at a second reset edge is dropped; one
       captured after ``hresetn`` rises meets one reset edge at most.
     - Bench run test=fabric_reset (an AHB write in the first cycle after hresetn rises) passes. The power-up case was
       found by sign-off's gate-level simulation of run J (12 of 12 runs failed on the synthesized netlist), and the
       fixed RTL passes 12 of 12 on its own synthesized netlist.
   * - R24
     - Software reads HITS and then MISSES, each read takes its own snapshot, and the two counts never existed
       together.
     - minor
     - Only a HITS read takes a snapshot, and a MISSES read returns the miss count of that snapshot.
     - Bench run test=counters (traffic between the HITS and MISSES reads) passes.

Third reading
-------------

The new rule 4 of the miss path was read against the requirements and the plan in the same way. The reading found
no deadlock, no lookup answered twice or with another ID's record and no hazard at the ports. R25 was found after the
RTL freeze and is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R25
     - Only lane 0 misses, one new ID a cycle. Once one of its lookups is named, every other lane 0 miss is rejected on
       arrival, so only the named reissue can be admitted, and each admission waits for the next named lookup's round
       trip while freed entries idle. The rate falls to between 0.10 and 0.24 records per cycle and stays there while
       lane 0 keeps missing. The first fix of R22 had the same fault.
     - serious
     - Fixed in ``itd_missq``, the first RTL change after the freeze at commit a2e992a. A miss of the named lane is
       rejected on arrival only when it would take the last place in the lane FIFO, and the others are decided under
       the guard like any miss. The guard starts when the named reissue's bank result arrives, and ``named_go`` also
       takes a write grant as a freed entry. With every entry in use, a miss takes over the entry whose write is
       granted in its decision cycle, and under the guard that entry counts as free. A lane is searched again for a
       replay while its candidate is offered, which gives one candidate every three cycles. With one every four
       cycles, a lane missing alone fell behind on its replays once bank and set pairs repeated, and a write held
       behind a pending replay of its set stopped the decoder for 19 to 25 cycles.
     - Bench run test=workload, one-lane fill phases. Lane 0 alone sends a new ID every cycle over the eight banks,
       fills return 32 cycles after their request, and the rate is taken over the first 96 and the first 320 records
       while 16 more IDs keep the lane missing (bank and set pairs repeat from the 193rd ID). The frozen RTL gives
       0.190 and 0.170 records per cycle, the fixed RTL 0.250 in both. Measured to the last record of each burst, the
       frozen RTL gives 0.180 and 0.169 and the fixed RTL 0.250. A burst of exactly 96 IDs measured to its last record
       gave 0.247, because its last record started 9 cycles after the one before. The last rejected lookup of a burst
       comes back only after a reissue round trip. The four-lane fill phase stays at 0.250. Both models follow
       the rule and pass ``make model``. The pipeline model reaches an entry taken over in its write-grant cycle, and
       its ownership check fails when that miss's waiter is also made replay-pending by the grant. The message model
       fails when a replay-missed waiter takes the entry between the named reissue's pick and its decision, or when
       the guard is removed (``make model-faults``). Neither model shows a named reissue kept out of a full FIFO,
       because a lane has at most two lookups for a FIFO of two, so removing the arrival limit is not caught. A guard
       that starts at the FIFO head, a ``named_go`` that ignores a write grant and a granted entry counted as spare
       under the guard are not caught either.
   * - R26
     - Every waiter slot is taken when the named reissue starts to wait. The first freed entry comes with the write
       grant, but the first waiter slot frees only when that record's first replay hits, so the stated bound of three
       cycles from the freed entry does not hold.
     - minor
     - Rule 4 now counts the bound from the first cycle in which an entry and a waiter slot are both free, and gives
       the waiter-slot delay.
     - Documentation only.
   * - R27
     - A named reissue whose ID has an open entry waits for a free entry, although it would only merge. If the open
       entry's write is granted meanwhile, the reissue opens a second entry and a second fill of that ID.
     - minor
     - Kept and stated in rule 4. The answer is correct, at the cost of one fill and its latency.
     - Documentation only.
   * - R28
     - The interface row on rejected lookups gave another waiter-slot limit than rule 4 and left out its two
       exceptions, so a testbench written from it would check another rule.
     - minor
     - The row now gives the same limit and both exceptions.
     - Documentation only.
   * - R29
     - The rule did not say when the named reissue's merge check is made. Made in the cycle that sees the free
       resources, another lane's miss of the same ID decided in that cycle could open a second entry of that ID.
     - minor
     - Rule 4 now states that the pick stage decides the reissue like any other miss, merging if an entry of its ID is
       open in that cycle.
     - Documentation only.

Clock distribution
------------------

The plan's second clock distribution was read against the requirements, and three faults were found and put into the
plan before the tree was built.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - A local tree that has a clock gate's clock pin and an ungated flop on one net clocks both at the same time, so
       the gate's registers come a gate and a leaf level (65 to 90 ps at SS) later than the ungated flops beside
       them. Behind a lane's response gate that splits ``rsp_data`` from ``rsp_valid`` by more than the port bar.
     - serious
     - Every gate drives its own registers, with one clone for each leaf group, and ungated registers get a leaf
       buffer at the same stage. Leaf stages are sized to one delay.
     - ``make clock-tree`` on run J's global route: skew among all registers and port-register skew (runs/trial12.rst).
   * - C2
     - A double-spacing rule on the top-level nets costs far more tracks on every gcell edge than the edge has, so
       global routing never converges, and the flow strips the rule before routing anyway.
     - serious
     - The tree's nets are created without a rule and routed at default width and spacing on M4 to M7.
     - Run J's global route: no overflow with the designed tree.
   * - C3
     - The core centre and the first branch points of a symmetric tree fall on SRAMs, where no buffer can stand.
     - minor
     - Equal delay instead of symmetry: group and tap buffers are placed at their loads' centre and legalized, and early
       ones get a padding buffer sized to the latest.
     - Group and tap arrivals printed by ``flow/clock_tree.py`` at placement and global route (runs/trial11.rst,
       trial12.rst).

The built tree departs from the plan in three ways. Gates are cloned for every leaf group of up to 24 registers
rather than once a region, so that no gate needs a buffer below it. Regions are median cuts of the sinks, and the top
level is a root, one repeater an arm and a buffer for each group of four regions, balanced by sizing and padding. The
top-level nets are routed on M4 to M7 like the rest of the tree, not on M6 and M7 alone. A reviewer with no part in
the design, given the requirements, the specification's section and the script, found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - K1
     - About 1,150 clones hang on the gates' enable nets, spread as widely as their registers, and a gate's clock comes
       a stage ahead of its registers, so the enable paths lose a stage and their nets grow long.
     - serious
     - Open. Repair on global-route parasitics buffers the enable nets; per-region enable copies were not tried.
     - Run J at global route: the worst setup path ends at a miss-queue gate's enable, with 508 ps of slew on its net
       before repair (runs/trial12.rst).
   * - K2
     - The clones' test-enable pins load the scan-enable nets.
     - minor
     - Left to repair of slew, capacitance and fanout.
     - Electrical check of the final run.
   * - K3
     - Cloned gates may not be accepted by the equivalence check.
     - serious
     - Tried before the flow relied on clones.
     - ``signoff --only equiv,structure`` passed on tree t11 with 1,167 clones (runs/trial11.rst).
   * - K4
     - The tree is balanced with clock wires at the resistance of M5, and global routes are slower.
     - serious
     - The tree is sized again on global-route parasitics after global routing (``CLOCK_TREE_STAGE=grt``).
     - Tree t11: 44.8 ps of skew on estimates and 139.2 ps at global route (runs/trial11.rst).
   * - K5
     - Padding cells shrink more than the wires that they balance at FF, so skew returns at the fast corner.
     - serious
     - Skew is judged at FF as well as at SS.
     - ``make clock-tree`` at FF.
   * - K6
     - Port-register skew is not measured by the tree check.
     - serious
     - ``make clock-tree`` also runs ``make port-clocks`` at SS and FF on the same database.
     - Run J at global route.
   * - K7
     - SRAM feeds aimed at the global median, not at their own input registers, and the lead is not measured.
     - serious
     - Each feed now aims 20 ps ahead of the mean arrival of its own input registers, found back through four levels
       of logic, and the lead is printed. The feeds sit on branches, so the lead reached is smaller.
     - Run J: 0 to 7 ps of lead (runs/trial12.rst). Hold at the SRAM inputs is left to repair.
   * - K8
     - Groups share only the root, so the 5% derate on the unshared tree costs setup on paths across the die.
     - minor
     - Accepted as part of the timing budget.
     - Setup in sign-off, which applies the derates.
   * - K9
     - Buffers are placed at centres without regard for macros and halos.
     - minor
     - Every new cell is legalized, and the tree is measured after legalization.
     - ``check_placement`` after the tree.
   * - K10
     - Gating at the leaves only leaves the taps, branches and about 1,400 gates toggling every cycle.
     - minor
     - Accepted.
     - Power in sign-off.
   * - K11
     - Later repair could resize or buffer the tree.
     - minor
     - Repair leaves clock nets alone, and the tree is measured again at each stage.
     - ``make clock-tree`` on the final database.
   * - K12
     - Clock and enable nets crowd the centre and the top-edge pin rows.
     - minor
     - Judged at global route.
     - Run J's global route: no overflow.

The reviewer also listed bugs in the script, which were fixed: SRAM feeds named by a digit of the SRAM's name, taps
left unconnected when the region count is not a multiple of four, no error on a gate with an unconnected enable or on
a gate behind a gate, a check that judged placement estimates as if they were global routes, no skew bound at FF, and
no slew check at clock-gate and SRAM clock pins. The gate-lead figure cannot fail while every gate drives its own
registers. It is kept because the plan's table names it, and the enable windows are judged by setup.

The zoned tree of runs/trial18.rst (``CLOCK_ZONES=1``, not the flow's default) departs from the plan further:
regions are cut per bank channel and per half of the band, so their sink counts differ, and each zone is a group of
its own with one arm from the root. A reviewer with no part in it, given the requirements, a description of the
design and the script, found the following. None of it is fixed, since the zoned tree is not in the flow, and each
row stays open until a run that uses the tree covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - N1
     - The six arms part at the root, so about 370 ps of each path's clock is unshared between zones, and the 5%
       derates take about 37 ps of the 50 ps skew budget on every path from a bank channel to the band.
     - serious
     - Open. A trunk up the centre channel to the lower edge of the band, then legs of equal length to the taps.
     - Figures at global route in runs/trial18.rst; no zoned tree reached sign-off.
   * - N2
     - The near zone is balanced with up to six paddings against wire on the far arms, and cell delay and wire delay
       scale differently between corners.
     - serious
     - Open. Equal wire by construction (N1).
     - Skew at FF in ``make clock-tree`` (Z2: 60.4 ps).
   * - N3
     - Scan shift across the ``hclk`` and ``clk`` domains, and between zones, sees the trees' difference in insertion
       as hold.
     - serious
     - The chains keep the lockup latch of the released design. Open for the zoned tree.
     - Shift hold in sign-off and ``make scan-sim`` on run P's released tree; not run on a zoned tree.
   * - N4
     - The largest-remainder share of regions ranks a zone already raised to one region, so the left bank channel
       gets two regions of 620 sinks while the right one keeps one of 1,734.
     - minor
     - Open. Give each extra region to the zone with the most sinks a region.
     - The script's zone lines in runs/trial18.rst.
   * - N5
     - Clones hang on their original's enable net wherever their registers are, which may be another zone.
     - minor
     - Left to repair on global-route parasitics, as for the released tree (K1).
     - Setup in sign-off; not run on a zoned tree.
   * - N6
     - The SRAM clock lead is aimed at the mean of the input registers, some of which are in the band, and no figure
       bounds it at SS or FF.
     - minor
     - Open. Aim at the worst input register and report the lead at both corners.
     - Lead lines of the script; SRAM setup and hold in sign-off on run P only.
   * - N7
     - One repeater an arm holds only while the farthest group lies within about 260 um of the pin.
     - minor
     - Accepted; the farthest group on run P's placement is 242 um away.
     - The script's arm line in runs/trial18.rst.
   * - N8
     - The resize after global route is not measured again inside the script after its incremental route.
     - minor
     - Accepted; ``make clock-tree`` measures the saved database.
     - ``make clock-tree`` on each tree's global-route database.

The reviewer also found that the script's first branch pass sizes the branches of ``clk`` and ``hclk`` to one target,
and only those of ``clk`` are sized again. This holds for the released tree too. It is left as it is, because
``hclk``'s registers end within 4.3 ps of each other at SS on run P's global route.

The global-route stage that rebuilds the zoned tree's paddings and splits its late cells (``CLOCK_GRT_PADS=1``,
``CLOCK_GRT_SPLIT=1``, runs/trial19.rst, both off by default) was read by another reviewer with no part in it, given
the requirements, a description of the stage and the script at tree Z5d. Its findings follow. The stage is not in
the flow, so a row that no run covers stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The figures were taken on Z2's global route after many incremental windows, before the repair after global
       route and before detailed routing, so they may not hold on the routed block.
     - serious
     - Open. Each tree names its commit and its database in runs/trial19.rst. Z5d's repair after global route is
       recorded there. No tree of the stage was routed.
     - Z5d's repair in runs/trial19.rst.
   * - G2
     - A tap looks late when its group's arm is long, so splitting it loads a group buffer already at its largest
       size and makes the latest group later.
     - serious
     - Fixed. The tap split is taken out (Z5c rose 7.2 ps at the taps' target against Z5b).
     - Z5c and Z5e in runs/trial19.rst.
   * - G3
     - The stage's incremental routes stop on any overflow, as the repair after global route once did (GRT-0116).
     - serious
     - Fixed. Every window ends with congestion allowed, as in ``flow/grt_repair.tcl``.
     - Z5e ran to its end.
   * - G4
     - The routes were loaded by the first estimate before the router's layers and reserves were set.
     - minor
     - Fixed. The settings are sourced before the first estimate.
     - Z5e.
   * - G5
     - Windows legalize cells at trial sizes, and a cell that ends at the size it had when the stage began was
       never routed again.
     - minor
     - Fixed in part. Every tree cell is routed again at its final size in the last window (1,969 cells on Z5e).
       Legalization at trial sizes still moves neighbours.
     - Z5e's log.
   * - G6
     - The halves of a split gate or root share no path below the split, so the 5% derates apply to their
       difference, which the check's mid arrivals do not show. The root split doubles the load on the ``clk`` pin.
     - minor
     - Open. Sign-off's setup and hold with common-path credit are needed, and the pin's capacitance goes into the
       integration notes if the stage is taken into the flow.
     - Not run.
   * - G7
     - Split and padding names do not match the names that a second run of the stage recovers.
     - minor
     - Accepted. The stage runs once, on the database of the main global route.
     - The flow's Makefile.
   * - G8
     - A tap with no leaf below it would turn the taps' target into NaN and silently stop the balance.
     - minor
     - Fixed. The stage stops with an error.
     - Z5e's commit.
   * - G9
     - The split moves the upper half of the loads rather than the farther one, and the original cell stayed at
       the centre of all its former loads.
     - minor
     - Fixed. The original moves to the centre of the half it keeps, and the script says which half moves.
     - Z5e.
   * - G10
     - Paddings of chained BUFx2 cells balance wire delay at SS only, so skew grows at FF.
     - minor
     - Open. FF skew is within its bound (36.6 ps on Z5e against 27.9 ps at SS).
     - ``make clock-tree`` at FF in runs/trial19.rst.

Surviving mutants
-----------------

Sign-off's mutant check catches 26 of the 30 mutants drawn over all modules and 20 of the 20 drawn in control logic.
The four survivors change nothing that a legal stimulus can show, for the reasons below, and are kept as survivors.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Place
     - Change
     - Reason no legal stimulus shows it
   * - ``itd_cdc.sv:106``
     - ``core_flag && !fab_link_core`` stuck at 0, so ``core_flag`` follows ``core_rst`` alone.
     - The term keeps ``core_flag`` set after ``core_rst`` falls until the fabric link reset reaches the core. That
       round trip takes at most three ``hclk`` and three ``clk`` cycles (8.7 ns), while both clocks must run during a
       reset and a reset pin must be held low for at least 8 ``hclk`` cycles (16 ns), so ``fab_link_core`` is set before ``core_rst`` falls and the term
       never decides the flag.
   * - ``itd_round.sv:100``
     - The overflow check of normalisation step 2 is replaced by that of step 0.
     - Step 2 needs product bits [47:24] all ones and bit 23 set, that is, a product of at least
       2\ :sup:`48` - 2\ :sup:`23`. Two 24-bit significands give at most (2\ :sup:`24` - 1)\ :sup:`2` =
       2\ :sup:`48` - 2\ :sup:`25` + 1.
   * - ``itd_missq.sv:1028`` and ``:1041``
     - A replay-missed waiter is never reloaded, or a replay that misses moves its waiter to an unused state code.
     - Both act only after a replay misses, and no replay misses. A write is held while a replay of its set is pending,
       and a granted replay reads both rows before any later write to its set. Invalidate-all clears the valid bits
       only when nothing is in flight, and a core reset clears every waiter. The assertion ``replay_never_misses`` in
       ``itd_missq`` fails any bench run in which a replay misses, and no run does.
