Trial 4: placement and clock tree of the first RTL of the second round
======================================================================

Run A took commit 8a9353f through synthesis, floorplan, placement and the clock tree (``make gds
WORK_HOME=build/runA``, eight threads). It was stopped in the clock-tree stage's timing repair, which had stalled,
and the tree stage was then run twice more on the same placement (``make redo-cts``) to try the new SRAM clock
script. Figures are at SS with estimated parasitics.

Placement
---------

The placed design has 111,036 instances and reads 51% utilization of the core after detailed placement. With
ideal clocks it read WNS -221.8 ps and TNS -11.4 ns. Two causes stood out.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``sched.write_row``, ``sched.second_row``
     - 78
     - -221.8
     - The decoder's output select (``send_buffer``) drove the 448-bit write-data multiplexer through a chain of six
       buffers, and the multiplexer drove the long wire to the scheduler.
   * - decoder scan enables
     - 150
     - -60.2
     - The flow SDC's clk to hclk bounds also took the scan_en paths that start from the other clock's input delay.
       This exists only in the flow SDC.

The flow SDC now gives scan_en its shift-cycle bound against both clocks, which took TNS from -11.4 to -4.3 ns on
the same placement.

Clock tree
----------

The tree's insertion delay at SS is about 550 ps at the registers. Before repair, with propagated clocks, WNS was
-323.8 ps and TNS -34.5 ns, with hold at SS at -110 ps. Most failing endpoints were clock-gate enables (gates of the
lanes, banks, scheduler, miss queue, decoder and AHB counters, -100 to -324 ps). A gate is clocked ahead of the
registers behind it by the depth of its own subtree, about 200 ps here, and every enable included the core reset,
which reached the gates through about 600 ps of buffering after the synchronizer. With the paths from the reset
synchronizers set aside, the gate misses shrank to the scheduler's write-row gates (-174 ps) and the miss queue's
entry and waiter gates (-120 ps).

The earlier SRAM clock script had hung bank 4's clock on the root buffer and bank 5's on a delay chain. The new one
times the tree, sets each SRAM's target 20 ps ahead of its earliest input register, and tries ungated tree buffers
within 120 um until the timed arrival is within 8 ps of the target:

.. list-table::
   :header-rows: 1

   * - Bank
     - SRAM clock (ps)
     - Target (ps)
   * - 0
     - 487.1
     - 486.1
   * - 1
     - 497.5
     - 492.1
   * - 2
     - 486.1
     - 482.2
   * - 3
     - 508.8
     - 501.0
   * - 4
     - 499.5
     - 497.0
   * - 5
     - 480.4
     - 483.4
   * - 6
     - 488.3
     - 492.4
   * - 7
     - 480.6
     - 484.0

What changed
------------

Commit dac63d5 answers both groups in the RTL: the decoder's outputs come straight from flops, the miss queue
selects with the late write and replay grants only at the end, and every clock gate whose registers have no reset of
their own takes the reset from a local register one cycle behind the tree.
