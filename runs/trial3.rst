Trial 3: the CI flow on the final RTL of this round
===================================================

This is the flow step of a CI rehearsal: a fresh clone of commit daec85f, ``bash .ci/run`` with CI=true and an
empty HOME, run beside a copy of the lock. All five steps passed (``5 passed, 0 failed``): signoff's lock, design,
bench and mutants groups with the open items listed (81 s), the four-state check (1 s), the flow through legal
placement (1,695 s at eight threads), the early sign-off run in both modes (163 s: lock, sdc, constrained,
exceptions and taps pass) and the target check (7 s). The placed database was then read with OpenSTA at SS with the
flow SDC and estimated parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2
     - Trial 3
   * - Cells after synthesis
     - 99,219
     - 104,611
   * - Flops
     - 20,180
     - 20,714
   * - Utilization at floorplan, with scan and SRAMs
     - 48.8%
     - 50.3%
   * - WNS (ps)
     - -148.1
     - -67.7
   * - TNS (ns)
     - -5.0
     - -1.6
   * - Failing endpoints
     - 99
     - 105
   * - Worst hold slack at SS (ps)
     - not read
     - 15.0
   * - SLVT share
     - 17.3%
     - 17.9%
   * - Scan chains
     - 2,519 to 2,520
     - 2,586 to 2,587

The miss queue's fill-ID path is gone. What fails now:

* sched.write_row (-67.7 ps): the decoder's output-buffer select flop (decode/send_buffer) drives the 2:1 select of
  all 448 data bits, and the scheduler captures the muxed row across the die. A copy of the select per bit group, or
  the scheduler capturing from the two buffers itself, is the fix to try.
* fill_rsp_ready (-60.5 ps): the path starts at the core reset synchronizer's last stage, whose buffer tree reaches
  every synchronous reset before it reaches the port. The ready output needs a low-fanout copy of the reset state.
* missq.waiter_state (72 endpoints, worst -39 ps) and the lanes' slot clock-gate enables (-30 ps).

The outline was sized at 48% from trial 1's cells; the decoder's second output buffer and the miss-queue changes
added 5,400 cells, so the utilization at floorplan reads 50.3%, inside the target check's 45 to 51% but above 48%.
The outline is re-derived once more before it is frozen.

Picture
-------

.. image:: trial3_place.png
