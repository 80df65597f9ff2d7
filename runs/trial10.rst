Trial 10: run G, the clock tree with a bound on buffer distance
==============================================================

Run G took run F3's placed database (:doc:`trial9`) and built the clock tree again with one change, a distance of
60 um between tree buffers (``CTS_BUF_DISTANCE = 60``, passed to the tree builder as ``-distance_between_buffers``).
In run F3 the tree builder had left register-tree nets of up to 280 um of M4 and M5 after routing, and the register
tree arrived about 245 ps later than estimated at the tree. Repair after the tree, global routing and its settings
were those of run F3. Run G was made with ``make do-cts do-grt`` on four threads, with ``CTS_BUF_DISTANCE=60`` on
make's command line. The setting is not yet in the committed flow.

Global routing
--------------

Global routing ended with no overflow after 10 minutes, at 29.1% use. Both databases were timed the same way, at
SS with the flow's SDC and global-route parasitics (``estimate_parasitics -global_routing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F3
     - Run G
   * - Hold buffers from repair after the tree
     - 9,544
     - 9,074
   * - Setup WNS (ps)
     - -215.2
     - -203.1
   * - Setup TNS (ns)
     - -53.6
     - -27.7
   * - Hold WNS (ps)
     - -168.4
     - -102.4
   * - Clock at ``sched.write_second_row`` (ps)
     - 760.8
     - 651.2
   * - Clock at ``sched.row_gate.icg`` (ps)
     - 360.6
     - 356.6

The register tree is 110 ps earlier and setup TNS is halved, but the worst path, to the row clock gate's enable,
still misses by about 200 ps. The clock gates' tree did not move, so the time between a gate's clock and its
registers' clocks remains the limit for every clock-gate enable. Closing that needs gated subtrees with less
latency under each gate, or enable logic that is faster by about 200 ps, or both.

Detailed routing of run G was started on eight threads at the time of this record.
