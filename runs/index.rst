Runs
====

Each run of the implementation flow that decided something has a record beside this table. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the flow's SDC, read with OpenSTA on the named database. Placement
figures use estimated parasitics and ideal clocks. runs/signoff.csv is written by ``signoff run --record`` and holds
the figures of the last recorded whole run (see the README). Clock figures at global route come from
``make clock-tree``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial1
     - detailed placement
     - -139.5
     - -40.2
     - not timed
     - see record
     - not run
     - 28,934 with SRAMs
     - :doc:`trial1`
   * - trial2
     - detailed placement
     - -148.1
     - -5.0
     - not timed
     - not run
     - not run
     - 28,610 with SRAMs
     - :doc:`trial2`
   * - trial3
     - detailed placement (CI rehearsal)
     - -67.7
     - -1.6
     - 15.0 at SS
     - not run
     - not run
     - 29,442 with SRAMs
     - :doc:`trial3`
   * - trial2 clock tree
     - clock tree, repair stopped
     - -190 (after tree)
     - -44
     - not read
     - not run
     - not run
     - as trial 2
     - :doc:`trial2_cts`
   * - trial4 (run A)
     - clock tree, repair stopped
     - -221.8 placed, -323.8 after tree
     - -11.4 placed, -34.5 after tree
     - -110 at SS after tree
     - not run
     - not run
     - 30,271 with SRAMs after tree
     - :doc:`trial4`
   * - trial5 (run B)
     - global route, stopped
     - -53.6 placed, -95.0 after tree repair
     - -0.12
     - -72.5 at SS after 15,247 hold buffers
     - not converged
     - not run
     - 29,185 with SRAMs at floorplan
     - :doc:`trial5`
   * - trial6 (run D)
     - global route, lost with the machine
     - -31.8 placed, -33.0 after tree repair
     - -0.03 after tree repair
     - +9.3 after 9,894 hold buffers
     - not converged when lost
     - not run
     - 30,250 with SRAMs after tree
     - :doc:`trial6`
   * - trial7 (run E)
     - global route, repair stopped
     - -31.8 placed, -33.0 after tree repair, -16.1 at global route
     - -0.26 placed
     - -58.0 at global route after 35 minutes of repair
     - 0 with the spacing rule off
     - not run
     - as trial 6
     - :doc:`trial7`
   * - trial8 (runs F and F3, frozen RTL)
     - global route; detailed route out of memory at twelve threads
     - -20.1 placed, -9.7 after tree repair
     - -0.02 placed
     - +9.4 after 9,544 hold buffers
     - 571 after layer assignment (run F), 0 (run F3)
     - not run
     - 27,205 with SRAMs at synthesis
     - :doc:`trial8`
   * - trial9 (run F3, frozen RTL)
     - GDS and whole sign-off, no ECO
     - -305.5 with routed parasitics (sign-off, func, SS)
     - -115.3
     - -202.5 at SS, -194.2 at FF
     - 0
     - 0 by the router and by sign-off's deck on 130 windows
     - 18,309 cells and 12,449 SRAMs, 51.3%
     - :doc:`trial9`
   * - trial10 (run G)
     - GDS; sign-off of slack, clocks and electrical only
     - -203.1 at global route, -256.1 routed (sign-off, func, SS)
     - -58.7
     - -125.2 at SS, -125.1 at FF
     - 0
     - 0 by the router; sign-off's deck not run
     - as trial 9
     - :doc:`trial10`
   * - trial11 (trees t1 to t11 on run G's placement)
     - clock tree; t11 also global route (run H)
     - not timed
     - not timed
     - not timed
     - 0 (run H)
     - not run
     - as trial 9, plus the tree
     - :doc:`trial11`
   * - trial12 (run J, RTL with R25 and the fill ready register)
     - GDS and whole sign-off, ECO failed
     - -24.5 after repair at global route, -82.6 routed (sign-off, func, SS)
     - -0.87, -25.05
     - func +1.4 at FF; shift -40.7 at SS on rst_n
     - 0
     - 6 by the router; 0 by sign-off's deck on 130 windows
     - 18,443 cells and 12,449 SRAMs
     - :doc:`trial12`
   * - trial13 (ECO on run J; run K, the release run, on main's RTL)
     - run J: ECO routed; run K: see record
     - run J: -29.0 after the ECO's repair on extracted parasitics; run K: +24.4 at global route, -52.2 routed
     - run K: 0 at global route, -1.06 routed
     - run J: +10.0 after the ECO's repair; run K: +8.6 at global route, -8.65 routed
     - 0 (run K)
     - run J's ECO: 1 by the router; run K: 5 by the router before its ECO
     - see record
     - :doc:`trial13`
   * - trial14 (run L, flow after release 1.0; clock study on its placement)
     - GDS and whole sign-off
     - +0.57 at global route, -81.3 routed, -515.0 after the ECO (flow's final report, SS)
     - -3.46 routed
     - +7.8 at global route, -7.6 routed
     - 0 at the main global route
     - 0 by the router before and after the ECO
     - see record
     - :doc:`trial14`
   * - trial15 (run M, threshold swaps after the ECO's route)
     - GDS and whole sign-off; DRC, LVS and routing fail on wires rewritten by extraction
     - +0.57 at global route, -81.3 routed, -103.7 after the ECO's route, -17.1 after the threshold passes (the ECO
       stage's extraction, SS)
     - -5.73 after the ECO's route, -0.05 after the threshold passes
     - -5.5 at SS and -6.1 at FF after the threshold passes
     - 0 at the main global route
     - 0 by the router; sign-off fails DRC on its windows (rewritten wires)
     - see record
     - :doc:`trial15`
   * - trial16 (run O, a clean whole run with the threshold stage on its own; the last-repair stage)
     - GDS and whole sign-off; routing, DRC and LVS pass
     - -103.7 after the ECO's route, -17.1 after the threshold stage (SS)
     - -5.73 after the ECO's route, -0.05 after the threshold stage
     - -5.5 at SS and -6.1 at FF after the threshold stage
     - 0 at the main global route
     - 0 by the router; sign-off's DRC passes
     - see record
     - :doc:`trial16`
   * - trial17 (make fix's result on run O through final, GDS and a whole sign-off; the stage in the flow)
     - GDS by hand in a scratch folder, whole sign-off without record: every design check passes, record fails
     - +1.6 at SS, +182.6 at TT, +234.0 at FF (sign-off)
     - 0
     - +4.7 at SS, +5.6 at TT, +1.3 at FF (sign-off)
     - 0 at the main global route
     - 0 by the router; sign-off's DRC passes
     - see record
     - :doc:`trial17`
   * - trial17, run P (make signoff from a clean checkout of ce3336b, the last-repair stage in the flow)
     - GDS and whole sign-off: SIGNOFF PASS, 28 checks; --release on the recorded figures: SIGNOFF PASS, 29 checks
     - +1.6 at SS, +182.6 at TT, +234.0 at FF (sign-off)
     - 0
     - +4.7 at SS, +5.6 at TT, +1.3 at FF (sign-off)
     - 0 at the main global route
     - 0 by the router; sign-off's DRC passes
     - see record
     - :doc:`trial17`
   * - trial18 (zoned clock trees Z1 to Z4 on run P's placement, to global route)
     - global route and the tree's global-route stage; no detailed route
     - not timed
     - not timed
     - not timed
     - see record
     - not run
     - see record
     - :doc:`trial18`
   * - trial19 (the zoned tree's global-route stage rebuilt, Z5 to Z5e, and Z6, on Z2's global route)
     - the tree's global-route stage, and the repair after global route on Z5d; no detailed route
     - -93.1 before the repair on Z5d, +38.6 after its setup repair (global-route parasitics)
     - -20.3 before the repair on Z5d
     - see record
     - see record
     - not run
     - see record
     - :doc:`trial19`
   * - trial20, run R (make gds from a clean checkout of 156edcb, for the sign-off of the shift-mode constraints)
     - GDS and whole sign-off: SIGNOFF PASS, 28 checks, shift-mode hold from ``clk`` to ``hclk`` checked
     - +1.6 at SS, +182.6 at TT, +234.0 at FF (sign-off)
     - 0
     - +4.7 at SS, +5.6 at TT, +1.3 at FF (sign-off); ``scan_lockup`` +5,145.3 at FF in shift
     - see record
     - not run
     - see record
     - :doc:`trial20`
