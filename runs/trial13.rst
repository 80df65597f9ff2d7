Trial 13: the ECO routed from its guides, and run K
===================================================

ECO on run J, second attempt
----------------------------

Run J's first ECO (trial 12) stopped in its detailed route, which read the guides of every net and laid new wires
over the routed ones. ``flow/eco.tcl`` now routes the touched nets globally as before, then destroys the wires of
every signal net and routes the whole design again from the guides, with the detailed-route stage's arguments. Clock
drivers are sized up only where a clock pin sees more than 72 ps at SS. On run J's extracted parasitics the slew at
a clock pin was 1.09 to 1.53 times its slew at TT (median 1.42 over 1,735 drivers), and every driver over 57 ps at
TT was over 76 ps at SS. The old bound of 60 ps at SS sized 188 drivers, the new one 25.

The second attempt ran on run J's routed database (flow of commit 23637aa, 8 threads in the detailed route):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew and capacitance on extracted parasitics
     - 131 nets repaired with 78 buffers
   * - setup at SS
     - -88.8 ps (1,070 endpoints) to -29.0 ps (42 endpoints, TNS -0.48 ns), worst at ``missq.waiter_store[60]``'s
       clock-gate enable
   * - hold
     - 309 buffers, +10.0 ps after repair
   * - global route
     - 1,064 nets routed again, then the wires of 125,072 nets destroyed
   * - detailed route
     - 61,338 violations in the first iteration, 1 after 20 iterations, 51.4 min, peak 30.3 GB

The route converged like a first route, so the ECO stage works as a second full route of about 50 minutes. Run J
was not taken further, because its RTL lacks the AHB fix and run K was already under way.

Global-route estimates against extraction
-----------------------------------------

Run J's setup read -24.5 ps at the end of the repair on global-route parasitics and -82.6 ps routed. To find where
the difference comes from, run J's repaired database was routed globally once more from scratch and compared with
the extraction of its detailed route, on 1,476 sampled nets:

.. list-table::
   :header-rows: 1

   * - Wire capacitance by global route
     - Nets
     - Extracted over estimated, total
     - Median ratio
   * - under 1 fF
     - 1,008
     - 0.67
     - 0.60
   * - 1 to 3 fF
     - 207
     - 0.95
     - 0.92
   * - 3 to 10 fF
     - 162
     - 1.08
     - 1.12
   * - 10 to 30 fF
     - 96
     - 1.10
     - 1.15

A fresh global route of the same database read -100.0 ps of setup (TNS -16.6 ns), against the -24.5 ps that repair
reached on its own incremental routes. The per-layer resistance and capacitance are therefore not the main error.
The estimate of any one path moves by tens of picoseconds with the router's choice of route, and long nets gain 10 to
15% of capacitance in detailed routing. The repair after global routing now keeps margins for both: slew 25% and
capacitance 15% below their limits, and setup at 40 ps of slack (``GRT_*_MARGIN`` in flow/config.mk).

Run K
-----

Run K is the release run: ``make signoff`` from a clean checkout of commit 6ea431d in an empty build folder, with
the RTL of main (R25, the fill ready register and the AHB fix), the margins above, the reset hold kept in the flow's
constraints, and the detailed route pinned at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis and placement
     - 25 min
   * - tree, sized again on global-route parasitics
     - leaf drivers' mean arrivals 336.4 to 404.4 ps at SS, 626 cells resized
   * - global route
     - no overflow (M2 43.3% used), 21 min
   * - repair on global-route parasitics
     - setup -174.7 ps to +24.4 ps (TNS 0), hold -24.0 ps to +8.6 ps; 937 buffers on 506 slew and capacitance
       nets, 1,163 cells resized (1,048 of them to a faster Vt), 6 clones, 1,350 hold buffers
   * - detailed route, 12 threads
     - 68,325 violations in the first iteration, 5 after 20, 55.2 min, peak 27.8 GB (958% of a core)
   * - routed, extracted, SS
     - setup -52.2 ps (TNS -1.06 ns), hold -8.65 ps

The margin of 40 ps was not enough. Setup fell by 76.6 ps from global route to the routed design, against 58.1 ps
in run J, so the difference is not a fixed offset that a margin can absorb.

The first ECO of run K stopped at its first timing report with ORD-2018, a segmentation fault in
``enqueueRefPinInputDelays``. The stage loaded the routed stage's SDC, whose input delays already name a reference
register at the mean clock arrival, and then sourced the flow's SDC, which named another. Loaded with the synthesis
SDC (which names none) and the flow's SDC, the same database timed at both corners. Commit b26cb2c changes only
``flow/eco.tcl`` to do so. The checkout was moved to that commit and ``make signoff`` resumed at the ECO, so the
stages up to the detailed route are those of commit 6ea431d.

The detailed route left its 5 violations at the M6 pads of the M5 to M8 supply stacks beside banks 2 to 5, the
same places as run J. Their cause is below.

The ECO of commit b26cb2c repaired run K on its extracted parasitics to +0.8 ps of setup (0 endpoints) and +10.0 ps
of hold with 847 buffers, sized 22 clock drivers, routed 1,790 nets again globally and then every net from its
guides: 69,131 violations in the first iteration, 9 after 20 (7 on M6 at the same supply pads, 2 on M2), 50.5 min
at 12 threads, peak 31.4 GB.

Sign-off of run K
-----------------

``signoff run --record`` (build/signoff/final of the release checkout) gives SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -127.1 ps (193 endpoints, TNS -5.50 ns)
     - +99.2 ps
     - +184.4 ps
     - +17.4 ps
     - +9.6 ps
     - -3.6 ps (1 endpoint)
   * - shift
     - +4.88 ns
     - +4.91 ns
     - +4.92 ns
     - +17.4 ps
     - +9.6 ps
     - -3.6 ps (1 endpoint)

The worst path runs from ``gen_bank[3].bank.beat1_select[0]`` to ``gen_lane[0].lane_front.rsp_data[384]``::

   6   41.8475    0.6877    0.2639    0.7797 ^ wire40979/Y (HB1xp67_ASAP7_75t_SL)
                                     -0.1271   slack (VIOLATED)

``wire40979`` is a wire buffer that the ECO inserted as an HB1xp67, a cell that the flow bars (every ``*xp*`` cell).
The ECO stage never applied the dont-use list, so its repairs took barred cells: the final netlist holds 847
HB4xp67 hold buffers and this one HB1xp67. The same cell gives the worst data slew (719.3 ps on 70 pins over 320 ps at
SS) and the one capacitance miss (41.85 fF against 23.04 fF). The next commit applies the list in ``flow/eco.tcl``;
it has not been run. Gate-level simulation passes on the AHB fix, and the rst_n shift hold of run J is closed. IR
drop reads 0.90% (5.65 mV) on VDD and 0.97% (6.09 mV) on VSS. LVS finds 1 short (net19308 to net19382).
``signoff run --release`` ran on the same results (build/signoff/release of the release checkout).

M6 faults beside the SRAMs
--------------------------

Run J's six M6 faults sit at three M6 pads of the M5 to M8 supply stacks, not at strap ends (every M6 strap runs the
width of the core). Each pad is 0.054 x 0.614 um across the M6 direction, so it needs 0.072 um to any M6 wire (the
width table of M6 from 0.033 um). With the M5 offset of 1.2 um, the M5 pairs at x = 105.90 to 106.21 um and 138.30 to
138.61 um sit on the sides of banks 2 to 5 that face the centre column, where the wires leaving M4 climb to M5 and M6
within a micron of the macro. Of the 5,082 pads of run J, only these three had a wire closer than 0.072 um:

.. list-table::
   :header-rows: 1

   * - Pad (net, x, y in um)
     - Wire
     - Gap (um)
   * - VDD, 106.125 to 106.179, 80.945 to 81.559
     - ``net19323`` below, ``net19387`` above
     - 0.017, 0.041
   * - VSS, 105.933 to 105.987, 83.745 to 84.359
     - ``_29874_`` below
     - 0.065
   * - VSS, 138.333 to 138.387, 83.745 to 84.359
     - ``_05734_`` below, ``net20595`` above, ``net31293`` overlapping by 0.007
     - 0.065, 0.057, short

Across a 2 um window on those sides, 470 of the 731 M6 tracks of a bank's height were clear of every supply shape,
while 435 (bank 3) and 440 (bank 5) signal wires crossed there. The pin sides carry as many crossings but their pads
sit 0.43 to 0.74 um inside the macro, and have no fault. The cause rests on geometry and on three pads against 5,079.

The fix moves the M5 offset from 1.2 to 4.08 um, which keeps every M5 strap at least 1.618 um from every SRAM side.
With the grid rebuilt on run J's floorplan, no pad lies within 1.5 um of an SRAM side, 665 to 678 of the 731 tracks
cross those windows clear, and the stack and strap counts are unchanged. The four SRAMs of the centre sides lose
their seventh M5 strap of one net (366 M4 vias on each net, as the other four already had). The fix is not in run K
and has not been routed, and sign-off's IR check has not been run on it.
