Trial 10: run G, the clock tree with a bound on buffer distance
==============================================================

Run G took run F3's placed database (:doc:`trial9`) and built the clock tree again with one change, a distance of
60 um between tree buffers (``CTS_BUF_DISTANCE = 60``, passed to the tree builder as ``-distance_between_buffers``).
In run F3 the tree builder had left register-tree nets of up to 280 um of M4 and M5 after routing, and the register
tree arrived about 245 ps later than estimated at the tree. Repair after the tree, global routing and its settings
were those of run F3. Run G was made with ``make do-cts do-grt`` on four threads, with ``CTS_BUF_DISTANCE=60`` on
make's command line. The setting is now part of flow/config.mk.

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

Detailed routing and sign-off
-----------------------------

Run G was then routed like run F3 (eight threads, end iteration 20, 133 minutes while other jobs shared the
machine). The router's count fell from 58,088 after the first iteration to none after iteration 13. Sign-off judged
its slack, clocks and electrical checks only (``--only slack,clocks,electrical -D work=build/runG``), so run F3 stays
the recorded whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F3
     - Run G
   * - Setup WNS, func, SS (ps)
     - -305.5
     - -256.1
   * - Setup TNS, func, SS (ns) and endpoints
     - -115.3, 1,488
     - -58.7, 1,010
   * - Setup WNS, func, TT (ps)
     - -45.0
     - -13.4
   * - Output setup, SS (ps)
     - -61.7
     - -7.1
   * - Hold WNS, func, SS / FF (ps)
     - -202.5 / -194.2
     - -125.2 / -125.1
   * - Hold endpoints at FF and TNS (ns)
     - 1,165, -43.0
     - 985, -22.3
   * - Port-register skew, SS / FF (ps, bound 45.5)
     - 71.5 / 54.6
     - 65.0 / 50.4
   * - Clock-pin slew at TT (ps, limit 60)
     - 153.6 on 235 pins
     - 161.2 on 130 pins
   * - Data slew over 320 ps at SS (pins)
     - 1,047
     - 1,070

Shift-mode hold is within 1 ps of func in both runs. DRC, LVS, IR drop and the other checks were not run on run G.
Run G is the better base for the ECO stage and for the next tree, but neither has been run.

The worst path at global route shows where the time goes. It launches from ``sched.write_second_row`` on the
ungated register tree and ends at a row register behind ``sched.row_gate``:

.. code-block:: text

   launch clock   clkbuf_4_1__f_clk_regs/Y   474.0 ps   12 leaf buffers on 54 fF
                  clkbuf_leaf_22_clk_regs/Y  649.4 ps   175 ps for the leaf buffer and the wire before it
   capture clock  sched.row_gate.icg/GCLK    340.5 ps
                  sched.write_row[30]/CLK    438.6 ps   three buffer levels of 28 to 35 ps each
   data           place22223/Y (BUFx2)       246 ps     24 loads on 35 fF, sized at the tree with estimated wires

The last H-tree level of the register tree still spreads twelve leaf buffers over a wide area, since the buffer
distance bounds the tree's branches but not the nets to the leaf clusters. The ungated registers are sparse, so
their clusters are wide and their leaves slow, while the gated registers' clusters are compact and fast. The tree
builder balanced both at its own wire estimate, and routed wires undo the balance by about 200 ps. The data path
also carries buffers sized at the tree with estimated wires, which repair at global route or in the ECO would size
again.
