Trial 8: run F, the frozen RTL through global routing
=====================================================

Run F took the RTL of commit a2e992a, which the freeze names, through synthesis, floorplan, placement, the clock
tree and global routing (``make gds WORK_HOME=build/runF``, six threads to the tree and twelve after it), with the
flow of commits eeb9d82 and 11dafb6 (layer reserve, no spacing rule on clock nets, no repair after global
routing). Timing is at SS with estimated parasitics.

.. image:: trial8_place.png
   :width: 100%

Synthesis and placement
-----------------------

Synthesis gave 104,970 cells and 27,205 um\ :sup:`2` with the SRAMs. ``scripts/check_targets.py`` passed 13 of 13
items on the placed database: 48.0% at floorplan, 1.80:1, eight chains of 2,592 to 2,593 flops, SLVT 17.8% of
106,444 cells. One endpoint failed at placement, by 20.1 ps (TNS -0.02 ns), against run E's 17 endpoints and
-31.8 ps on the RTL before the miss queue's change.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - After the tree, before repair
     - -295.9
     - -6.71
     - -69.9
   * - After repair
     - -9.7
     - not read
     - +9.4

Repair inserted 9,544 hold buffers. ``make port-clocks`` on the tree failed at both corners: the registers of lane
0's response, behind its output clock gate, arrive 59.5 ps before the mean at SS (bound 45.4 ps, spread 105.7 ps,
349 registers outside) and the spread at FF is 93.7 ps (78 registers outside). Run E's tree on the earlier RTL had
passed with a spread of 65.7 ps, so the balance of the gated trees against the free one is not held by the flow.

Global routing
--------------

Global routing used the reserve and the clock-net setting of trial 7. After 30 overflow iterations (48 minutes) three
gcell edges were still one track over, all in the column at x = 143.6 um above the right bank group, where the
horizontal capacity drops to 16 to 19 tracks:

.. code-block:: text

   143.6400 152.1900   comment: capacity:24 usage:25 overflow:1
   143.6400 176.7000   comment: capacity:16 usage:17 overflow:1
   143.6400 170.4300   comment: capacity:19 usage:20 overflow:1

Global routing stopped with an error, and the detailed router refuses the database that it writes on failure
(``grt::have_routes`` reads 0). A second global route from the tree's database with ``-allow_congestion`` (55
minutes) ended the same way in two dimensions, but its layer assignment reported far more:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             1540486        445536           28.92%             1 /  0 /  9
   M6             1367799        346145           25.31%             7 /  0 / 562
   Total          8737342       2622314           30.01%             8 /  0 / 571

The flow's incremental route after it, which does not take ``-allow_congestion``, then stopped on GRT-0116. With
clock nets limited to M5 to M7, M6 is their only horizontal layer, which points to the clock nets.
Run F3 repeats global routing from the same tree with clock nets allowed on M4 as well, and with the reserve on M4
and M6 lowered to 0.10 and 0.05 for the column at x = 143.6 um.

Run F3 global route
-------------------

With clock nets allowed on M4, the same tree routed with no overflow after 14 iterations (10.5 minutes of routing,
17 minutes for the stage):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1487115        511436           34.39%             0 /  0 /  0
   M6             1368383        335510           24.52%             0 /  0 /  0
   Total          8754406       2555390           29.19%             0 /  0 /  0

The congested places fell from 67 to 18 at iteration 10 against run F. The lower reserve on M4 and M6 changed the
derated resources by less than 1%, so the clock layers made the difference.

Detailed routing
----------------

Detailed routing of run F3 with twelve threads reached 70% of its first iteration in ten minutes with 26,181
violations and grew to 49 GB, when the kernel stopped it for want of memory (the machine has 47 GB). It was started
again with six threads. What went unchecked: nothing after global routing has been measured on the frozen RTL, so
parasitic timing, power, IR drop, DRC and LVS are still open.

With six threads the first iteration also rose to 47 GB, and it finished only after a 40 GB swap file was added to
the machine (not part of the flow). It ended with 57,550 violations, and the second iteration began at the time of
this record. So many violations after the first iteration, together with memory at the machine's limit, suggest that
the design as placed does not route well in one flat pass. Pin access near the SRAM channels and the dense upper
grid's via stacks are the first things to read in the router's violation report.
