Integration
===========

Perthite-ITD is delivered as a hard block. Each ray-tracing core has one, placed beside its traversal unit with the
lane and fill pins of its top edge facing that unit. The die is 333.936 x 187.38 um, with the core inset by 2.16 um on
every side for the power ring. The block has one supply, two asynchronous clocks and a reset for each of them. Its
behaviour at the ports is specified in :doc:`interface`.

Views
-----

The views are built by ``make handoff`` into ``build/handoff/`` from the final database of a run. They are handed over
only from a signed-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Contents
   * - Layout
     - ``perthite_itd.gds``
     - The full layout as streamed by the flow.
   * - Abstract
     - ``perthite_itd.lef``
     - Outline, signal pins, supply pins and blockages.
   * - Netlist
     - ``perthite_itd.v``
     - Flat gate-level netlist with the scan chains and clock trees, without taps, fill and decap cells.
   * - Parasitics
     - ``perthite_itd.spef``
     - Extracted from the final layout. ASAP7 has one set of extraction rules, so there is one RC corner.
   * - Constraints, functional mode
     - ``perthite_itd_func.sdc``
     - ``clk`` at 909 ps, ``hclk`` at 2.0 ns, ``scan_en`` held at 0, port budgets and crossing bounds.
   * - Constraints, shift mode
     - ``perthite_itd_shift.sdc``
     - Both clocks at 10 ns, ``scan_en`` free and timed as an input.
   * - Timing model, slow
     - ``perthite_itd_ss.lib``
     - Functional mode at SS, 0.63 V, 100 C.
   * - Timing model, fast
     - ``perthite_itd_ff.lib``
     - Functional mode at FF, 0.77 V, 0 C.
   * - Pin order
     - ``perthite_itd_pins.csv``
     - Every signal pin with its order along the edges, its edge, layer and centre in um.
   * - Scan chains
     - ``perthite_itd_scan_chains.tsv``
     - Chain, position, instance, cell, clock and inversion parity of every scan flop, and the lockup latch.

``make handoff`` copies the layout, netlist, parasitics and chain table from the results folder and writes the other
views in separate openroad sessions. Each timing model is written in a session of its own corner, because with both corners
loaded the fast model would take the slow clock-to-output and hide hold violations at the level above. The models are
written from the functional constraints without the input driving cell, which the timer would otherwise count into
every arc. The constraints are written out by the timer with every value resolved, so they stand alone with the
netlist and parasitics.

The SRAM model has a typical view only, so every figure of a path through an SRAM is an estimate, in the timing
models too.

Pins
----

Signal pins sit on the top and bottom edges only, alternately on M5 and M7. The pin order file gives the exact
position of each pin.

The top edge carries 2,249 pins spread evenly over the core width (x = 2.22 to 331.69 um), about 0.147 um apart. From
left to right they follow the order of the traversal unit. Each bus runs from bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Group
     - Ports in order
     - Pins
   * - Lane 0, then lanes 1, 2 and 3
     - ``laneN_req_valid``, ``laneN_req_id``, ``laneN_req_tag``, ``laneN_req_ready``, ``laneN_rsp_valid``,
       ``laneN_rsp_tag``, ``laneN_rsp_data``
     - 491 each
   * - Fill request
     - ``fill_req_valid``, ``fill_req_id``, ``fill_req_ready``
     - 26
   * - Fill response
     - ``fill_rsp_valid``, ``fill_rsp_format``, ``fill_rsp_data``, ``fill_rsp_ready``
     - 259

A lane takes about 72 um of the edge and the fill interfaces about 42 um. The traversal unit must present its pins in
the same order to keep the nets between the two blocks straight.

The bottom edge carries 107 pins under the centre of the die (x = 106.33 to 138.01 um), about 0.3 um apart, in this
order from left to right: ``scan_en``, ``scan_in``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
``hwdata``, ``hready``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``hreadyout``, ``hresp``, ``hrdata`` and
``scan_out``. The clock and reset pins sit in the middle, where the clock trees start.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Clock
     - Functional mode
     - Shift mode
     - Registers
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - Every register except those below
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - AHB slave and the fabric halves of the crossings

The two clocks are asynchronous. Every signal between them passes a synchronizer or a qualified crossing inside the
block, so the level above needs no phase relation between them and need not balance one against the other. The block
builds its own tree for each clock from its pin. The insertion delay of each tree at SS and FF is to be filled from the
signed-off run, and the timing models carry it in their arcs.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low and can be asserted and
released at any time. Each passes a two-stage synchronizer on its own clock and resets its domain synchronously. Both
clocks must run while either reset is low, and each reset must stay low for at least 8 cycles of ``hclk``.

The sequence after power-up is:

1. Run both clocks, hold ``scan_en`` low and let the AHB manager drive IDLE transfers.
2. Drive ``rst_n`` and ``hresetn`` low for at least 8 cycles of ``hclk``.
3. Release both, in either order.
4. Read STATUS until bit 2 (link up) is 1 and bit 1 (core in reset) is 0. Until then an INVAL write or a HITS read
   answers ERROR.
5. Write 1 to CTRL. The lanes take lookups within 5 cycles of ``clk``.

Each domain can also be reset alone, with the outcome given in :doc:`interface` (Resets). A core reset drops every
lookup in flight and every outstanding fill request, so the traversal unit and the fill responder must be reset with
the core. A fabric reset alone clears ENABLE, and the lanes stop once that reaches the core. No port takes a transfer
while the logic behind it is in reset, because the ready outputs are forced low from the first cycle of the
synchronized reset.

After scan shift both resets are required, as the sequence above gives them, before the block is used again.

Scan
----

The block has full scan in eight chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and the chains are
stitched by location after global placement. Every flop is an ASAP7 scan flop with only an inverted output, so every
stage inverts. The ``hclk`` registers form one segment at the end of one chain, behind a lockup latch (``scan_lockup``)
that adds no shift cycle. The chain table gives, for each position, the instance and the parity of the inversions from
``scan_in``. The bit at ``scan_out[k]`` is the bit shifted in as many cycles earlier as the chain is long, inverted
when the parity of the last position is 1.

Chains are equal in length within one flop. The length of each chain and the number of scan flops are to be filled
from the signed-off run.

A shift runs as follows:

1. Hold ``scan_en`` high and run both clocks at 10 ns, in phase. The lockup latch holds the last ``clk`` bit of its
   chain while ``clk`` is high, so a skew between the two clocks of less than half a period does no harm.
2. Shift for as many cycles as the longest chain.
3. Drive ``scan_en`` low, then reset both domains.

The SRAM chip and write enables are held low while ``scan_en`` is high, so shift leaves the SRAM contents unchanged.
Shift does leave every flop in an arbitrary state, the cache valid bits and the AHB registers among them. The core
reset clears the valid bits, so no stale entry can hit, and the fabric reset clears the registers.

``scripts/run_scan_sim.sh`` simulates the placed or final netlist of a run with cell models read from the flow's
Liberty files. It shifts a distinct pattern into every chain for two chain lengths and checks the delay and inversion at
each ``scan_out``, the bit held by every flop against its position in the chain table, the chain lengths against each
other and against the number of scan flops in the netlist, and that no SRAM enable rises during shift. It then drops
``scan_en``, resets both domains, sets ENABLE over AHB, and checks that one lookup misses, is filled from a record
of ``tests/cases/records.hex`` and is answered with that record's data. Its result on the signed-off run is to
be filled from that run.

Power
-----

``VDD`` and ``VSS`` are pins on M9. The M9 straps run vertically over the whole die, 2.0 um wide with 1.0 um between
them, ``VDD`` centred at x = 6.16 + 6k um and ``VSS`` at x = 9.16 + 6k um. The grid below comes down through M8, M6 and
M5 straps to the rails on M1 and M2, and M5 reaches the SRAM supply pins on M4. M7 carries only the via stacks from M5
to M8, and no M5 or M6 strap crosses the top-edge pins. A ring of M8 and M9 joins the strap ends in the 2.16 um
margin around the core.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 16 28

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core, SRAMs included
   * - M5
     - vertical
     - 0.216
     - 5.4
     - over the decoder fence, midway between the 0.12 um pairs
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - core
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - die
   * - M9
     - vertical
     - 2.0
     - 6.0
     - die

The supply must enter through bump pads of 16 um on a 36 um checkerboard, 9 columns by 5 rows centred on the die,
with ``VDD`` in the lower left corner. Each pad is centred on the nearest M9 strap of its own net, which puts the
``VDD`` pads at x = 24.16 + 36i um and the ``VSS`` pads at x = 21.16 + 36i um, within 2 um of the checkerboard.
Coordinates are in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Rail
     - Rows (y)
     - Pad centres (x)
   * - ``VDD``
     - 21.7, 93.7 and 165.7
     - 24.16, 96.16, 168.16, 240.16, 312.16
   * - ``VDD``
     - 57.7 and 129.7
     - 60.16, 132.16, 204.16, 276.16
   * - ``VSS``
     - 21.7, 93.7 and 165.7
     - 57.16, 129.16, 201.16, 273.16
   * - ``VSS``
     - 57.7 and 129.7
     - 21.16, 93.16, 165.16, 237.16, 309.16

Sign-off feeds each pad at 12 points, 2 um squares on the three straps of its net under the pad (at the pad centre
and 6 um to either side) at 2 and 6 um above and below the pad centre. It judges the static drop at SS, 0.63 V, with
the workload's activity and 2 mW added to each SRAM, and each rail must stay within 2%. Because the SRAM model has a
typical view only, the figure is an estimate.

The pitch follows from the drop. The SRAMs and the decoder's multipliers draw most of the current, and M9 has about
0.4 ohm a square in the sign-off view, so a single feed point on one strap leaves most of the drop in the spread
from that point. The figures below were computed in the same way as sign-off's, on a placed database of this
outline, with the toggle rates of the workload simulated on its netlist and the power taken at SS with placement
parasitics (71 mW with the SRAM allowance). They are estimates. With the pads above, the worst drop lies at the SRAMs
(bank 6 for ``VDD``, bank 0 for ``VSS``), and the block takes about a third of the 2%, which leaves the rest to the
package and the grid above. A 45 um checkerboard would take more than half.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid and feed
     - ``VDD``
     - ``VSS``
   * - This grid, with the pads above
     - 3.2 mV (0.51%)
     - 4.5 mV (0.72%)
   * - This grid, 16 um pads on a 45 um checkerboard of 7 by 4
     - 5.0 mV (0.79%)
     - 7.2 mV (1.14%)
   * - This grid, one point for each of 8 bumps a rail on a 60 x 82.5 um array
     - 16.9 mV (2.69%)
     - 14.1 mV (2.23%)
   * - The earlier grid (1.6 um M8 and M9 straps every 20 to 22 um), the same 8 points a rail
     - 86 mV (13.7%)
     - 81 mV (12.9%)

The worst drop of each rail and the power of the block on the final layout are to be filled from the signed-off run.
Bumps placed elsewhere need a new analysis of the block.

In a hierarchy the drops of the levels add. The drop from the supply down to the pads, through the package and the
grid of the level above, comes on top of the block's own drop, and the sum must stay within 2% on each rail. The
level above must therefore keep its own share within 2% less the block's measured drop.

Port timing
-----------

Each budget is the part of the period that belongs to the logic and wires outside the block, for every port of the
interface in either direction. The time inside the block is the rest of the period, less the setup uncertainty. Input
budgets count from the launching clock edge and output budgets up to the capturing edge, both taken at the mean
arrival of the block's clock at its port registers. The tree of the level above must therefore reach its own
registers on these interfaces at that mean arrival. The minimum budget of every port is 0, so the block meets hold with
no delay outside it.

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 20

   * - Interface
     - Ports
     - Clock
     - Budget outside
   * - Lookup request
     - ``laneN_req_valid``, ``laneN_req_id``, ``laneN_req_tag``, ``laneN_req_ready``
     - ``clk``
     - 360 ps
   * - Lookup response
     - ``laneN_rsp_valid``, ``laneN_rsp_tag``, ``laneN_rsp_data``
     - ``clk``
     - 410 ps
   * - Fill request
     - ``fill_req_valid``, ``fill_req_id``, ``fill_req_ready``
     - ``clk``
     - 360 ps
   * - Fill response
     - ``fill_rsp_valid``, ``fill_rsp_format``, ``fill_rsp_data``, ``fill_rsp_ready``
     - ``clk``
     - 450 ps
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata``
     - ``hclk``
     - 1.0 ns
   * - Scan, shift mode
     - ``scan_en``, ``scan_in``, ``scan_out``
     - both, at 10 ns
     - 3.0 ns

The budgets hold for an input driven by a ``BUFx4_ASAP7_75t_L`` and an output loaded by 10 fF, as in the constraints.
A stronger load or a weaker driver at the level above must be timed again with the netlist and parasitics.

In functional mode ``scan_en`` must be held at 0, and ``scan_out`` is not timed. ``rst_n`` and ``hresetn`` have no
budget, because each enters a synchronizer. The slack at each interface, and the skew of the port registers, are to
be filled from the signed-off run.
