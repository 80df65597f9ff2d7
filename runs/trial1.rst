Trial 1: first full-size placement
==================================

The whole RTL, with the decoder as it stood during its first pipelining pass, was synthesized and placed on the
re-derived outline (core 322.056 x 179.01 um, die 326.376 x 183.33 um). It was run with ``make synth`` and
``make redo-floorplan redo-place`` at eight threads in build/trial1, and read with OpenSTA on 3_place.odb with
estimated parasitics.

Size
----

Synthesis gave 98,690 cells and 26,155 um2, of which 12,448 um2 are the SRAMs. The decoder alone was 42,123 cells.
There are 19,933 flops, about twice the plan's estimate, because the registers the plan names (bank beat and
write-data registers, lane hold and output registers, 64 waiter slots) hold about 14,300 bits outside the decoder.
Scan replacement took the cell area to 15,160 um2, and the core was sized from that at 48%. The floorplan report
read 48% after macro placement and 49% with the taps. NUM_BANKS stays at 8, because the locked goal of four lookups
a cycle needs eight banks.

Timing
------

The flow's own report read WNS -2,320 ps. The path was::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: decode/dot_multipliers[2].term.partial_sum[28]$_DFF_P_
                           3000.00 3000.00 v input external delay
                                  -2321.71   slack (VIOLATED)

In the functional mode scan_in carried the 3 ns shift budget against the 909 ps clock, and SDFH's SI pin keeps its
setup check with scan_en held low. scan_in and scan_out now have 270 ps in functional mode, as scan_en has in the
flow SDC. Read again with that change:

.. list-table::
   :header-rows: 1

   * - Read
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - flow report, scan_in at 3 ns
     - -2,320
     - -58.3
     - not counted
   * - OpenSTA, scan_in at 270 ps
     - -139.5
     - -40.2
     - 746, of which 711 in the decoder

Outside the decoder the worst path was the invalidate drain's AND of every unit's idle flag into the scheduler's
state register (-118 ps, from a decoder flop through 13 levels and a die crossing). The scheduler now registers the
flags and reads them from the third drain cycle on. The rest outside the decoder are miss-queue waiter state and lane
reject-queue flops within 20 ps, and fill_rsp_ready at -12.9 ps. The decoder's failing endpoints are its multiplier
partial sums, row registers and rotation entries, which its second pipelining pass addresses.

Routing estimate
----------------

Global placement stopped its routability loop at an estimated 3.8% of overflowed tiles. A global route of
3_place.odb (M2 to M7, the platform's 25% adjustment, 30 extra iterations, six threads, 30 minutes) ended with a
total overflow of 2, both on M2, and 31.5% of the routing resources used (M6 25.6%, M7 9.8%). The bisection
between the bank groups therefore has room at 48% utilization, as the plan expected. Clock-tree synthesis and
detailed routing were not run.

Picture
-------

.. image:: trial1_place.png

The decoder (red) fills the right strip, the bank logic (green) sits in the channels with the SRAMs' pins, the lanes
(blue) and miss queue (purple) share the top band, and combinational cells outside the decoder are grey, since flat
synthesis keeps only register names.
