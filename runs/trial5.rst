Trial 5: run B, the RTL of dac63d5 on the 48% outline
=====================================================

Run B took the RTL of commit dac63d5 through synthesis, floorplan, placement, the clock tree and into global
routing (``make gds WORK_HOME=build/runB``, eight threads), with the first version of the dense upper grid. It was
stopped in global routing, which had not converged. Timing is at SS with estimated parasitics.

.. image:: trial5_place.png
   :width: 100%

Synthesis and floorplan
-----------------------

Synthesis gave 104,956 cells and 27,201 um\ :sup:`2` with the SRAMs. Scan replacement of 20,742 flops took the
floorplan to 28,989 um\ :sup:`2`, which is 48.0% of the 329.616 x 183.06 um core (``scripts/check_targets.py``: 13 of
13 pass, SLVT 16.5% of 106,590 placed cells).

Placement
---------

With ideal clocks only three endpoints fail, all ready outputs gated by the core reset: ``fill_rsp_ready`` at
-53.6 ps, ``lane3_req_ready`` at -31.5 ps and ``lane0_req_ready`` at -30.1 ps (TNS -0.12 ns). Run A's write-row
group (-221.8 ps) is gone with the registered decoder outputs.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - After the tree, before repair
     - -486.0
     - -11.3
     - -101.7
   * - After repair
     - -95.0
     - -0.12
     - -72.5

Before repair the worst endpoints were clock-gate enables again, now without the reset: the scheduler's
second-row gate (-486 ps), whose 248 registers put its clock pin 330 ps ahead of the registers that launch
``wr_grant``, the decoder's output gates (-251 ps) and the miss queue's entry and waiter gates (-164 ps). Setup repair
ended at -95 ps on three endpoints. Hold repair inserted 15,247 buffers and stopped with 990 endpoints still failing,
773 of them scan inputs: the chains went from flop to flop by location, and 11,424 of their 20,733 hops joined
registers on different branches of the tree, which the tree leaves up to 150 ps apart.

``make port-clocks`` on the tree read a spread of 103 ps at SS over 2,489 port registers of ``clk``, and failed on 71
of them, lane 2's first skid entry, 59 ps later than the mean.

Global routing
--------------

Global routing was still in its second round of 30 overflow iterations after 30 minutes, with 3,640 congested
places at iteration 25, most of them in the top band between the bank groups (x 80 to 140 um, y 100 to 180 um). It
was stopped there.

What changed
------------

Commit e5ba1ef keeps the flops of one clock gate together in the chains, which cut the hops between branches from
11,424 to 587 on the same placement, and carries the final grid, whose M5 to M8 stacks keep the M6 width rule.
