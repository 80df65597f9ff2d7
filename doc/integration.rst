Integration
===========

Perthite-ITD is delivered as a hard block. Each ray-tracing core has one, placed beside its traversal unit with the
lane and fill pins of its top edge facing that unit. The die is 333.936 x 187.38 um, with the core inset by 2.16 um on
every side for the power ring. The block has one supply, two asynchronous clocks and a reset for each of them. Its
behaviour at the ports is specified in :doc:`interface`.

The block is signed off by SIGNOFF PASS of run R (runs/trial20.rst): ``make gds`` from a clean checkout of commit
156edcb in an empty build folder, brought forward to commit 541dd3f, by commits that no stage of the flow reads,
before its whole sign-off. Its work folder is that checkout's build/flow. The views were built from it by ``make
handoff`` and passed ``make handoff-check`` (runs/trial20.rst). The last release, 1.1 (tag v1.1, commit ce3336b), is
run P, whose stages gave the same figures. The sizes in the table of views are run R's; the model figures, clock
arrivals and chains in the later sections were measured on run M. Of run R's views, the clock latencies at the ports
(351.3 ps for ``clk`` and 137.9 ps for ``hclk`` at SS, 232.5 ps and 79.9 ps at FF) and the chains (8 of 2,593 to
2,594 flops) were read and equal run M's; the models were not compared arc by arc with run M's.

Views
-----

``make handoff WORK_HOME=<run>`` writes the views into ``build/handoff/`` from the final database of the run in
``<run>``. It needs ``6_final.odb``, ``6_final.gds`` and ``scan_chains.tsv`` in the run's results folder, stops with
a message when one is missing, and never starts the flow. It took 3 minutes 19 seconds on run M, with up to four
openroad sessions of one thread at a time. ``SOURCE`` holds the checksums of the run's files and ``SHA256SUMS`` those
of the views.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - File
     - Contents
     - Size, run R
   * - ``perthite_itd.gds``
     - The layout as streamed by the flow. The SRAMs are black boxes.
     - 222.3 MB
   * - ``perthite_itd.lef``
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` on M9, and obstructions on M1 to M9.
     - 404 kB
   * - ``perthite_itd.v``
     - Gate-level netlist for timing and simulation, without supply pins and without fill, decap and tap cells.
     - 20.2 MB
   * - ``perthite_itd_pg.v``
     - Netlist with supply pins and every cell, for LVS.
     - 36.9 MB
   * - ``perthite_itd_ss.spef``, ``perthite_itd_ff.spef``
     - Parasitics of the final layout for the slow and the fast corner.
     - 281.6 MB each
   * - ``perthite_itd_ss.lib``, ``perthite_itd_ff.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
     - 2.32 MB each
   * - ``perthite_itd_func_ss.sdc`` and the same for ``ff`` and for mode ``shift``
     - Constraints at the block's boundary, for each mode and corner.
     - 0.66 MB each
   * - ``perthite_itd_pins.csv``
     - Every signal pin: name, direction, edge, order along the edge, layer and centre in um.
     - 125 kB
   * - ``perthite_itd_scan_chains.tsv``
     - Chain, position, instance, cell, clock and inversion parity of every scan flop, and the lockup latch.
     - 1.6 MB

ASAP7 has one set of extraction rules, so both SPEF files hold the same extraction. On run M it equals the SPEF that
the flow's final stage wrote, but for the date in the header. On run F3 it also equalled, apart from the hierarchy
divider in net names, the one that sign-off extracted.

The abstract's obstructions are written by ``write_abstract_lef -bloat_occupied_layers``. On each of M1 to M9 one
rectangle covers the die but for 0.16 um at its left and right edges, so it overlaps the signal pins on M5 and M7.

When OpenROAD links ``perthite_itd_pg.v`` it drops the supply connections of the eight SRAMs, because the SRAM's
Liberty view has no supply pins. The connections are in the file.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an openroad session with its own corner alone loaded, because with
both corners loaded the fast model would take the slow corner's clock-to-output. It is written from the functional constraints
without driving cells and loads, because the writer counts the SDC's driving cells and output loads into every arc.
The arcs therefore start at an ideal edge on the clock pin, and the output tables are indexed by the load outside the
block. ``scan_en`` is held at 0 in this mode and has no arcs, so shift mode at the top must be timed with the netlist
and SPEF.

The writer ignores the derates and the clock uncertainty of the constraints, so the arcs are nominal. The level above
applies its own derates and uncertainty to them. The model gives ``rst_n`` and ``hresetn`` a setup arc to their
clocks, which stands for the block's bound on the wire to each synchronizer. The clock pins carry the spread of clock
arrival at the registers as clock tree paths (``clk`` 313.3 to 391.4 ps at SS and 210.3 to 260.0 ps at FF on run M).

``make handoff-check`` compares the models with the block's own timing of the same netlist and SPEF at each corner,
nominal, from the boundary constraints. On run M the setup and hold arcs of every input agree within 0.001 ps. The
clock-to-output arcs come out early. Each ends between the block's arrival at the output's driver and at its pin, as
if the net from the driver to the pin were a lumped load at the driver, up to 15.6 ps before the pin at SS and
19.8 ps at FF on run M, the most on the lane 3 response bits. Setup at the top through the block's outputs is
therefore optimistic by up to that much.

A model has one arc for each output, the latest change. Hold at the block's outputs must be judged with the netlist and
SPEF, because the earliest change comes sooner, as the table gives (ps after the edge at the clock pin, nominal, 10 fF,
``make handoff-check`` on run M). At FF on run M, 65 bits of ``laneN_rsp_data`` (59 of them in lane 3) are the
exception. Their arcs end before their own earliest change, by up to 7.9 ps on ``lane3_rsp_data[287]``, whose arc
falls short of the pin by more than the 13.4 ps between its earliest and latest change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Outputs
     - Earliest change, SS
     - Earliest arc in the model, SS
     - Earliest change, FF
     - Earliest arc in the model, FF
   * - ``laneN_req_ready``
     - 501.0
     - 748.8
     - 307.4
     - 439.9
   * - ``laneN_rsp_valid``
     - 507.2
     - 525.2
     - 310.1
     - 319.7
   * - ``laneN_rsp_tag``, ``laneN_rsp_data``
     - 445.0
     - 465.1
     - 284.0
     - 292.3
   * - ``fill_req_valid``, ``fill_req_id``
     - 509.7
     - 531.2
     - 315.2
     - 326.7
   * - ``fill_rsp_ready``
     - 560.5
     - 573.4
     - 358.9
     - 359.1
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - 260.9
     - 444.0
     - 144.0
     - 230.9

Read-back check
~~~~~~~~~~~~~~~

``make handoff-check`` (``scripts/check_handoff.py`` with ``scripts/check_handoff.tcl``, ``HANDOFF=`` for another
copy) reads the views as an integrator would and fails on any difference. It took 1 minute 16 seconds on run M and
passed. It checks that:

- every view is present and unchanged since it was written;
- OpenROAD reads the LEF and each Liberty model in a small top that instantiates the block, and reads all four SDC
  files on it without a warning, with check_setup naming only the two resets;
- the LEF's signal pins match the pin table in layer, edge, direction and centre (to 0.5 nm), lie on the top edge on
  M5 and M7 or on the bottom edge in the frozen order, and the obstructions cover the core on M1 to M7;
- the GDS read by KLayout has the LEF's outline and, for every LEF pin shape, the same shape on the layer's pin
  purpose with its label inside;
- the netlist is read and linked by OpenROAD, every loaded net of it is annotated by the SPEF, every cell of the
  netlist with supplies is on ``VDD`` and ``VSS``, and every instance of the chain table is in the netlist;
- at each corner the input slacks of the model in the small top equal the block's within 0.01 ps, the clock-to-output
  arcs end between the block's arrival at the output's driver and at its pin with the same 0.01 ps, and the clock
  tree paths equal the block's earliest and latest register clock arrival. The 0.01 ps covers the rounding of the
  Liberty values and of the reports. The asynchronous resets are not compared.

An output arc moved earlier by less than its gap to the driver's arrival is not caught, which is up to about 59 ps on
the lane 3 response bits at SS on run M.

Pins
----

Signal pins sit on the top and bottom edges only, alternately on M5 and M7, each 0.192 um deep from the die edge. The
order is frozen. Each bus runs from bit 0 upward, left to right, and the pin table gives every position.

.. list-table::
   :header-rows: 1
   :widths: 20 44 10 12 14

   * - Edge, group
     - Ports in order
     - Pins
     - Order
     - x (um)
   * - Top, lane 0 request
     - ``lane0_req_valid``, ``lane0_req_id``, ``lane0_req_tag``, ``lane0_req_ready``
     - 34
     - 1 to 34
     - 2.220 to 7.056
   * - Top, lane 0 response
     - ``lane0_rsp_valid``, ``lane0_rsp_tag``, ``lane0_rsp_data``
     - 457
     - 35 to 491
     - 7.212 to 74.028
   * - Top, lane 1
     - as lane 0
     - 491
     - 492 to 982
     - 74.192 to 146.000
   * - Top, lane 2
     - as lane 0
     - 491
     - 983 to 1473
     - 146.172 to 217.980
   * - Top, lane 3
     - as lane 0
     - 491
     - 1474 to 1964
     - 218.128 to 289.936
   * - Top, fill request
     - ``fill_req_valid``, ``fill_req_id``, ``fill_req_ready``
     - 26
     - 1965 to 1990
     - 290.076 to 293.712
   * - Top, fill response
     - ``fill_rsp_valid``, ``fill_rsp_format``, ``fill_rsp_data``, ``fill_rsp_ready``
     - 259
     - 1991 to 2249
     - 293.868 to 331.692
   * - Bottom
     - ``scan_en``, ``scan_in``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``,
       ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``hreadyout``, ``hresp``, ``hrdata``, ``scan_out``
     - 107
     - 1 to 107
     - 106.332 to 138.012

The top edge holds 2,249 pins about 0.147 um apart, the bottom edge 107 pins about 0.3 um apart under the centre of the
die. ``clk`` is at x = 124.560 um and ``hclk`` at 125.136 um, where the clock trees start. The traversal unit must
present its pins in the same order to keep the nets between the two blocks straight.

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
block, so the level above needs no phase relation between them. The block builds its own tree for each clock from its
pin.

The port budgets count from the mean clock arrival at the block's registers, so the tree of the level above must reach
its own registers on these interfaces that much later than it reaches the block's clock pin. The table gives run M's
mean from an ideal edge at the pin, as in the models and the boundary constraints, and from the input of the
``BUFx4_ASAP7_75t_L`` that the block's constraints put on the pin, as sign-off measures it. The port registers' spread
around the mean is measured from the buffer's input (``make port-clocks`` on run M's final database and SPEF).
Sign-off allows 45.5 ps for ``clk`` and 100 ps for ``hclk``, and on run M every port register is within these bounds
at both corners. On run F3 sign-off read the same worst figures as ``make port-clocks``, 71.5 ps for ``clk`` at SS, an
open item of that run.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 38

   * - Clock
     - Corner
     - Mean arrival from the pin (ps)
     - From the buffer's input (ps)
     - Port registers from the mean (ps)
   * - ``clk``
     - SS
     - 351.3
     - 360.3
     - -20.3 to +25.6
   * - ``clk``
     - FF
     - 232.5
     - 236.9
     - -13.3 to +19.9
   * - ``hclk``
     - SS
     - 137.9
     - 146.6
     - -1.7 to +2.7
   * - ``hclk``
     - FF
     - 79.9
     - 84.3
     - -1.6 to +2.4

Port timing
-----------

Each budget is the part of the period that belongs to the logic and wires outside the block, for every port of the
interface in either direction. Input budgets count from the launching edge and output budgets up to the capturing
edge, both taken at the mean arrival of the block's clock at its registers. The minimum budget of every port is 0, so
the block meets hold with no delay outside it. Every data input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded by 10 fF, and a weaker driver or a larger load must be timed again with the netlist and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Interface
     - Ports
     - Functional mode
     - Shift mode
   * - Lookup request
     - ``laneN_req_valid``, ``laneN_req_id``, ``laneN_req_tag``, ``laneN_req_ready``
     - 360 ps of ``clk``
     - 3.0 ns of ``clk``
   * - Lookup response
     - ``laneN_rsp_valid``, ``laneN_rsp_tag``, ``laneN_rsp_data``
     - 410 ps of ``clk``
     - 3.0 ns of ``clk``
   * - Fill request
     - ``fill_req_valid``, ``fill_req_id``, ``fill_req_ready``
     - 360 ps of ``clk``
     - 3.0 ns of ``clk``
   * - Fill response
     - ``fill_rsp_valid``, ``fill_rsp_format``, ``fill_rsp_data``, ``fill_rsp_ready``
     - 450 ps of ``clk``
     - 3.0 ns of ``clk``
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata``
     - 1.0 ns of ``hclk``
     - 3.0 ns of ``hclk``
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_en`` held at 0, ``scan_in`` 270 ps of ``clk``, ``scan_out`` not timed
     - 3.0 ns of both clocks
   * - Resets
     - ``rst_n``, ``hresetn``
     - a bound of 909 ps and 2.0 ns on the wire to each synchronizer, no hold check
     - 3.0 ns of ``clk`` and of ``hclk``

The boundary constraints hold these budgets against the clock pins. With L the mean arrival from the pin in the clocks
table, an input gets a delay of L plus its budget (maximum) and L (minimum), and an output a delay of its budget less
L (maximum) and minus L (minimum). The lookup requests at SS therefore have 711.3 ps and 351.3 ps on run M. The
clock pins have no driving cell, the reason for each exception is in the mode's SDC in ``constraints/``, and no
derate is written.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low and can be asserted and
released at any time. Each passes a two-stage synchronizer on its own clock and resets its domain synchronously. Both
clocks must run while either reset is low, and each reset must stay low for at least 8 cycles of ``hclk``. No port
takes a transfer while the logic behind it is in reset: ``laneN_req_ready`` is forced low from the first cycle of the
synchronized reset, and ``fill_rsp_ready``, which can still be high in that cycle, is low from the decoder's reset, one
cycle later.

The sequence after power-up is:

1. Run both clocks, hold ``scan_en`` low and let the AHB manager drive IDLE transfers.
2. Drive ``rst_n`` and ``hresetn`` low for at least 8 cycles of ``hclk``.
3. Release both, in either order.
4. Read STATUS until bit 2 (link up) is 1 and bit 1 (core in reset) is 0. Until then an INVAL write or a HITS read
   answers ERROR.
5. Write 1 to CTRL. The lanes take lookups within 5 cycles of ``clk``.

Each reset can also be asserted alone, in the middle of traffic. The full outcome is given in :doc:`interface`
(Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Effect
     - First access after it
   * - ``rst_n``
     - Drops every lookup in flight and every outstanding fill request, which are never answered, so the traversal
       unit and the fill responder must be reset with the core. Clears the cache's valid bits, the miss queue and the
       counters. The AHB registers are kept, ENABLE among them.
     - A lookup in the first cycle after the reset is taken once ``laneN_req_ready`` rises, which needs ENABLE set
       and one cycle of ``clk``. An INVAL write or a HITS read answers ERROR until link up is 1 again.
   * - ``hresetn``
     - Clears the AHB registers, so ENABLE falls and the lanes stop taking lookups once the change reaches the core.
       Lookups and fills in flight complete, and the cache keeps its contents.
     - An access whose address phase completes while the synchronized reset is still asserted waits with
       ``hreadyout`` low and is then performed, except a core-backed one, which answers ERROR until link up is 1.
       CTRL must be written again before the lanes take lookups.

Scan
----

The block has full scan in eight chains, stitched by location. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
On run M chain 0 holds 2,594 flops and chains 1 to 7 hold 2,593, 20,745 in all. Every flop is an ASAP7 scan flop with
only an inverted output, so every stage inverts. The 93 ``hclk`` flops form the last segment of chain 2 (positions 2,501
to 2,593) behind the lockup latch ``scan_lockup`` (``DLLx1_ASAP7_75t_L``), which adds no shift cycle. The chain table
gives the instance and the inversion parity from ``scan_in`` of each position. The bit at ``scan_out[k]`` is the bit
shifted in as many cycles earlier as the chain is long, inverted when the parity of the last position is 1 (chains 1
to 7 on run M). ``make scan-sim`` runs in ``make signoff`` after the sign-off command, and its result on run M is
not yet in this document. It passed on run F3's final netlist (20,743 flops).

A shift runs as follows:

1. Hold ``scan_en`` high and run both clocks at 10 ns, in phase. The lockup latch holds the last ``clk`` bit of chain 2
   while ``clk`` is high, so a skew between the two clocks of less than half a period does no harm.
2. Shift for 2,594 cycles, the length of the longest chain.
3. Drive ``scan_en`` low, then reset both domains as in the power-up sequence.

The SRAM chip and write enables are held low while ``scan_en`` is high, so shift leaves the SRAM contents unchanged.
Shift leaves every flop in an arbitrary state, the cache valid bits and the AHB registers among them, so the core reset
after scan is required before any lookup: it clears the valid bits, so no stale entry can hit. The fabric reset clears
the registers.

Power
-----

``VDD`` and ``VSS`` are pins on M9 in the abstract, 56 shapes each. The M9 straps run vertically over the whole die,
2.0 um wide with 1.0 um between them, ``VDD`` centred at x = 6.16 + 6k um and ``VSS`` at x = 9.16 + 6k um. The grid
below comes down through M8, M6 and M5 straps to the rails on M1 and M2, and M5 reaches the SRAM supply pins on M4. M7
carries only the via stacks from M5 to M8, and no M5 or M6 strap crosses the top-edge pins. A ring of M8 and M9 joins
the strap ends in the 2.16 um margin around the core.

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
the workload's activity and 2 mW added to each SRAM. On run O's whole sign-off the block drew 80.5 mW, 42.3 mW of
it in the SRAMs and 7.5 mW in the clock network, and dropped 4.04 mV (0.64%) on ``VDD`` at ``clk_sram3`` near (69.5,
99.6) um and 4.90 mV (0.78%) on ``VSS`` at the SRAM of bank 0 near (18.8, 25.2) um. Bumps placed elsewhere need a new
analysis of the block.

The drops of the levels add, so the 2% limit (12.6 mV) on each rail is shared. On run O the block takes 0.64% of it
on ``VDD`` and 0.78% on ``VSS``, which leaves 1.36% (8.56 mV) and 1.22% (7.70 mV) to the package and the grid of the
level above, from the supply down to the pads. These figures are estimates, because the SRAM power is an allowance
on a typical-only view and the activity comes from a simulation without cell delays.

SRAM views
----------

The SRAM (``fakeram7_64x256``) has a typical Liberty view only, which serves the slow and the fast corner alike, and
its layout is a black box in the GDS. The block's constraints derate its delays by 10%, twice the derate of the cells.
Every figure that rests on it is an estimate: the timing of every path into and out of an SRAM, in sign-off and in
the models, the power and the IR drop above, and DRC and LVS, which take the SRAMs as their LEF pins.

Sign-off
--------

This section gives the whole sign-off of run R (runs/trial20.rst), judged by ``signoff run --record`` with
``make signoff``'s configuration (build/signoff/final). Its verdict is SIGNOFF PASS: 28 checks pass and six have
nothing to judge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Run R
   * - slack
     - Setup +1.6 ps at SS, +182.6 ps at TT and +234.0 ps at FF in functional mode, at least 4.88 ns in shift mode.
       Hold +4.7 ps at SS, +5.6 ps at TT and +1.3 ps at FF in both modes; in shift mode, from ``scan_lockup`` to
       the first ``hclk`` flop of chain 2, +5,214.3 ps at SS, +5,171.7 ps at TT and +5,145.3 ps at FF. Output
       setup +49.4 ps and output hold +46.0 ps at their worst corners.
   * - electrical
     - Data slew 318.4 ps at FF (318.3 ps at SS) against 320 ps; capacitance 21.1 fF against 23.04 fF.
   * - clocks
     - Port-register skew 25.6 ps at SS, 21.8 ps at TT and 19.9 ps at FF against 45.5 ps; clock-pin slew 58.7 ps
       at TT against 60 ps.
   * - passed
     - Lock, size, structure, design, bench, coverage, grid, equivalence, macros, gate simulation, LVS, RTL,
       placement, DRC, mutants, power, parasitics, corners, crossings, exceptions, constrained, sdc, IR drop,
       routing and goals.
   * - nothing to judge
     - Frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and record (which wrote its 17 figures
       to runs/signoff.csv).

What these checks of run R leave out: DRC ran on 130 of the die's 646 windows, and 97,752 markers in 19 rules
that stock blocks break too were not judged. ASAP7 has no LVS deck, so LVS traced
the GDS's metal and vias to the cells' pins and extracted no device. Equivalence was proved with ``scan_en`` at 0.
Run R's views were read back by ``make
handoff-check`` and passed, but no top has been
built with them, so the routing of a top to the abstract's pins and timing across the block's boundary in a top
were not tried.
