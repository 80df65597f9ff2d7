Trial 2: repipelined decoder
============================

The same flow and outline as trial 1, on the RTL of the decoder's second pipelining pass (six multipliers split into
carry-save and carry-propagate stages, radix-4 SRT reciprocal, its arithmetic units kept as modules) and the first
complete miss queue. It was run with ``make synth place`` at eight threads in build/trial2 and read with OpenSTA on
3_place.odb with estimated parasitics and the flow SDC. Synthesis to legal placement took 28 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - Cells after synthesis
     - 98,690
     - 99,219
   * - Flops
     - 19,933
     - 20,180
   * - Utilization with SRAMs, after scan and taps
     - 49%
     - 49%
   * - WNS (ps)
     - -139.5
     - -148.1
   * - TNS (ns)
     - -40.2
     - -5.0
   * - Failing endpoints
     - 746
     - 99
   * - Failing endpoints in the decoder
     - 711
     - 0

The decoder now meets 909 ps at placement. What is left lies in the miss queue and the lanes:

* missq.mq_fill_id (24 endpoints, worst -148 ps). The path starts at the fill_rsp_valid port (450 ps budget),
  passes the decoder's take logic and selects the next entry's ID in the miss queue in the same cycle. The
  decoder's take pulse now leaves a flop a cycle later, which the decoder's three-cycle spacing of first beats
  allows.
* Lane reject queue and reissue slot (about 40 endpoints, worst -38 ps), from the skid read pointer through the
  reject decision.
* fill_rsp_ready (-38 ps) and laneN_req_ready (-12 ps), outputs whose budget leaves 429 and 469 ps.
* Lane slot ICG enables (-32 ps).

These are placement figures before the post-tree timing repair, which the flow runs after clock-tree synthesis.

Picture
-------

.. image:: trial2_place.png
