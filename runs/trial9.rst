Trial 9: run F3 routed, and the first whole sign-off run
=======================================================

Run F3 took run F's global route of the frozen RTL (commit a2e992a, see :doc:`trial8`) through detailed routing,
fill, the final report and GDS, with no ECO. Detailed routing ran with ten threads, an end iteration of 20 and no
antenna repair afterwards, since the kit has no diode cell for the router to insert (GRT-0246). The whole sign-off
run (``signoff run signoff/perthite_itd.toml -D work=build/runF3``) then judged every check in both modes.

.. image:: trial9_route.png
   :width: 100%

Detailed routing
----------------

The router needed about 47 GB at ten threads, as at six, and finished in 100 minutes with the help of swap. The
count of violations fell quickly once the first three iterations had passed, and none was left after iteration 17:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 16
   * - Violations
     - 57,550
     - 16,260
     - 13,833
     - 2,068
     - 532
     - 193
     - 55
     - 29
     - 0

The router's antenna check found no net or pin violation. Wire length came to 1.49 m on M2 to M7 with 1.58 million
vias, against 1.74 m estimated by global routing.

Sign-off
--------

The verdict was SIGNOFF FAIL. Nineteen checks failed only because their pending rows named a miss that had gone:
DRC (0 violations on 130 sampled windows), LVS, antenna, routing (0 router violations), grid, IR drop, power, macros,
placement, size, equivalence, RTL, gate simulation, crossings, corners, parasitics and the three constraint checks.
Those rows were removed. The checks that failed on their merits were:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, setup, func
     - -305.5 ps at SS (1,488 endpoints, TNS -115.3 ns), -45.0 ps at TT, +90.5 ps at FF
   * - slack, output setup
     - -61.7 ps at SS on ``fill_rsp_ready``
   * - slack, hold, func
     - -202.5 ps at SS (157 endpoints), -194.4 ps at TT (500), -194.2 ps at FF (1,165, -43.0 ns)
   * - slack, hold, shift
     - within 2 ps of func; shift setup +4.8 ns
   * - clocks, port skew
     - 71.5 ps at SS against 45.5 ps, 60.6 ps at TT, 54.6 ps at FF
   * - clocks, pin slew
     - 153.6 ps at TT against 60 ps, on 235 of 20,744 clock pins
   * - electrical
     - data slew over 320 ps on 1,047 pins at SS (worst 683 ps), capacitance over 23.04 fF on 1 to 2 pins
   * - structure
     - 37 unread AHB inputs not listed (``haddr[1:0]``, ``hsize``, ``htrans[0]``, ``hwdata[31:1]``)

The unread inputs are those that the interface document says are ignored, so they are now listed under
``[[allow]]`` in the sign-off configuration.

A second whole run on the same database, with the pending list cut down to slack, clocks and electrical, the new
``[[allow]]`` entry and ``--record``, gave SIGNOFF OPEN: 25 checks passed, structure among them, and the three
listed checks failed with the figures above. That run wrote runs/signoff.csv.

Other figures of the run: 120,596 placed cells at 51.3% of the core, 84.4 mW from the sustained workload at SS
(42.7 mW of it in the SRAMs and 11.6 mW in the clock network), and a static IR drop of 0.89% (5.6 mV) from the
bump sites of the integration notes. Coverage, mutants and the bench passed as before.

Cause of the setup miss
-----------------------

The worst path runs from a scheduler register to the enable of the row clock gate. Its launch clock arrives at
795 ps, the gate's clock at 366 ps, so 430 ps of the period is lost to the gated subtree below the clock gate. At the
tree, with estimated wires, the same two arrivals were 550 ps and 345 ps:

.. code-block:: text

   clkbuf_4_1_0_clk_regs/Y (BUFx8)      73.1 fF   53 ps slew
   clkbuf_leaf_22_clk_regs/A           591 ps slew   195 ps of wire
   sched.write_second_row/CLK          795.0 ps

The net ``clknet_4_1_0_clk_regs`` drives twelve leaf buffers over 70 by 95 um with 279 um of M4 and M5, where the
tree builder had estimated 37.6 fF. The register tree as a whole came out about 245 ps later than estimated,
while the clock gates' own tree moved by 20 ps. Timing with global-route parasitics on run F3's database gave
-215 ps (TNS -53.6 ns) and put the two arrivals at 761 and 361 ps, so global routing is a fair place to judge a tree.

Of the 1,488 setup endpoints, 320 are lane registers, 221 miss-queue waiter entries, 219 scheduler write rows and
188 waiter states, and 114 are clock-gate enables. The hold misses lie mostly on bank and lane registers and on
scan inputs between distant chain neighbours, behind differently gated branches.

What was not done
-----------------

No ECO was run on this database, so the flow's repair after the tree is the last timing repair the design has had.
DRC was sampled by the sign-off deck on 130 of 646 windows.
