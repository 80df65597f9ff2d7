Trial 7: run E, global-route congestion traced to the tree's spacing rule
=========================================================================

Run E repeated run D on the same RTL and flow (``make gds WORK_HOME=build/runE NUM_CORES=8``, the machine having been
replaced), and gave the same figures through the clock tree: placed WNS -31.8 ps and TNS -0.26 ns, and after the
tree's repair WNS -33.0 ps and hold +9.3 ps with 9,894 hold buffers. ``make port-clocks`` passed at SS (spread 65.7 ps,
worst register 40.6 ps from the mean against 45.4) and at FF (69.0 ps, worst 37.2 ps), and ``scripts/check_targets.py``
passed 13 of 13 items with SLVT at 16.5% of 106,503 cells.

Layer reserve
-------------

On the placed database, global routing with the platform's flat 0.25 reserve was still in its first round of
overflow iterations after 24 iterations and 20 minutes, and was stopped. With 0.30 on M2, 0.25 on M3, 0.15 on M4 and
M5 and 0.10 on M6 and M7 it converged in 12 iterations (5 minutes), at 27.6% use and with M7 at 6%.

Spacing rule on clock nets
--------------------------

After the tree the same settings left 1,262 congested gcell edges at iteration 20. Most carried a clock net with the
tree's double-spacing rule, and the report charged one such net about 200 tracks against a capacity of about 24:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:clknet_0_ahb.cdc.hold_gate.gclk
       comment: capacity:18 usage:200 overflow:182

The worst place lay over the miss queue's waiter store, where the tree builder had moved all 64 waiter clock gates
and their root buffers into one box of 20 x 9 um at the common centre of their registers, which are placed by bit and
so spread over about 100 x 22 um for every waiter. With the rule taken off the 533 clock nets that carried it, the
same database routed with no overflow in 13 minutes:

.. list-table::
   :header-rows: 1

   * - Global route of the tree's database
     - Congested edges, iteration 10
     - Congested edges, iteration 15
     - Final overflow
   * - spacing rule on clock nets
     - 1,240
     - (stopped at iteration 20 with 1,262)
     - not reached
   * - spacing rule taken off
     - 38
     - 1
     - 0 (29.0% use, M7 7.2%)

``flow/grt_pre.tcl`` now sets the reserve and takes the rule off before global routing.

Repair after global routing
---------------------------

With global-route parasitics, setup repair ended at -16.1 ps on two endpoints, the scheduler's second-row clock-gate
enable the worst. Hold read 2,141 failing endpoints, worst -112.0 ps and TNS -36.1 ns, most of them scan inputs of
bank registers whose gated trees spread further apart than the tree's estimate showed. The repair then inserted a
few buffers at a time, each net routed again incrementally, and stood at -58.0 ps and -6.1 ns after about 35 minutes
with no further gain. It was stopped, and the flow now leaves that repair out (``SKIP_INCREMENTAL_REPAIR``), so that
the hold paths that global-route parasitics show are repaired by the ECO stage on the routed database.

A hold margin of 40 ps at the tree's repair was tried on run F's placement as a cheaper way to cover the same
paths. The repair stalled at -35.7 ps on a waiter-store scan input (``missq.waiter_store[46].id_q[6]``), adding
about 2,500 buffers (+8% area) without gain, and was stopped. The margin stays at 10 ps.

Once the RTL changed in commit a2e992a, run E's next ``make gds`` began to synthesize again, and run E was stopped
there. Its databases after placement are overwritten.
