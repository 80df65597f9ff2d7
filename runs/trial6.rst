Trial 6: run D, the final grid and clock-gate stitching on the 48% outline
==========================================================================

Run D took the RTL of commit c0378a4 with the flow of commit e5ba1ef (the dense upper grid, the 36 um bump array and
chains that keep each clock gate's flops together) through synthesis, floorplan, placement, the clock tree and into
global routing (``make gds WORK_HOME=build/runD NUM_CORES=8``). The session ended while global routing was in its
overflow iterations, and the machine was replaced before the next session, so the run's databases and logs are
lost. The figures below were read from the run while it went. Timing is at SS with estimated parasitics.

.. image:: trial6_place.png
   :width: 100%

Placement
---------

The floorplan read 48.0% utilization. With ideal clocks about 17 endpoints failed, none by more than 31.8 ps.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``missq.load_select``
     - -31.8
   * - ``fill_rsp_ready``
     - -21.2
   * - ``lane0_req_ready``
     - -11.5
   * - lane queue, ``lane3_req_ready``, miss-queue waiter state
     - above -10

Stitching by clock gate left 595 hops between clock nets in the chains.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - After the tree, before repair
     - -368
     - -6.46
     - -75.7
   * - After repair
     - -33.0
     - -0.03
     - +9.3

Repair inserted 9,894 hold buffers, against 15,247 in run B, and left one setup endpoint, the enable of the
scheduler's second-row clock gate (``sched.second_gate``), whose 248 registers put its clock pin well ahead of the
registers that launch the write grant. Cell area after the tree was 30,250 um\ :sup:`2` with the SRAMs (50% of the
core).

``make port-clocks`` on the tree passed at SS for both clocks, with a spread of 65.7 ps over the port registers of
``clk`` and a worst register 40.6 ps from the mean against a bound of 45.4 ps. At FF the spread was 69 ps with a worst
register at -37.2 ps. The FF verdict was not read before the run was lost.

Global routing
--------------

Global routing was in the first of its overflow rounds at iteration 24 of 30, with 1,266 congested places at
iteration 20, 1,258 of them horizontal. They lay in the top band above the right bank group's inner column (x 140
to 160 um, y 100 to 180 um), on the nets of the lane and bank crossbars and of the clock tree. The per-layer
overflow was not read.

What went unchecked
-------------------

The run reached no routed database, so nothing after the clock tree was measured. The cause of the overflow was
found in run E, which repeated these stages exactly (trial 7).
