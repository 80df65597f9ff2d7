Trial 15: threshold swaps after the ECO's route, and run M
===========================================================

Run L2 showed that the ECO's route from the guides moves slack after its repair: the repair reached -2.1 ps of
setup and +10.0 ps of hold on extracted parasitics, and sign-off read -103.7 ps and -25.2 ps on the new route
(runs/trial14.rst). Any repair that changes a net has to be routed again, and the route moves the slack again.

ASAP7's LVT, RVT and SLVT cells of one name have the same outline, pins and obstructions in their LEF views; they
differ only in the threshold implant layers of the obstructions (a diff of the three LEF files with the suffixes
removed shows nothing else). A swap between them therefore leaves every wire where it is, and the extraction of the
route stays valid. ``flow/vt_swap.tcl`` runs inside the ECO stage after its detailed route, on a new extraction:

- setup at SS: every cell on the paths to the endpoints under 10 ps takes the next faster threshold (RVT to LVT, LVT
  to SLVT), in rounds; a swap is undone where a pin of its cell is then under 3 ps of hold at either corner and worse
  than before;
- hold at SS and FF: every cell on the paths to the endpoints under 3 ps takes the next slower threshold where its
  pins have at least 20 ps of setup, undone where they then have less;
- data slew at SS: the driver of every input pin over 320 ps (the Liberty's max_transition) takes the next faster
  threshold, undone as for setup;
- clock-tree cells (every driver of a clock net, clock gates among them) are never swapped, SLVT stays under 30% of
  the cells (the specification allows 35%), and if the passes leave setup or hold worse than they found them, every
  swap is undone;
- the stage fails if any instance changed place, orientation or outline.

Swapping through the timing engine can drop the parasitics of the cell's nets. On run M's tree database with
placement estimates, slack read +14.7 ps after 260 swaps where estimating again read -68.0 ps. Every batch of swaps
is therefore followed by reading the stage's SPEF again at both corners, and every decision is taken on that state.
With that change, the same database went from -0.2 ps to +14.7 ps of setup at SS with 238 swaps, and hold at FF from
+7.3 ps to +5.3 ps, equal to what estimating again read. The check that no cell moved failed, as it should, on a copy
in which one cell was moved by a site during the passes.

On run M's routed database before its ECO (a copy in a scratch folder, on the ECO stage's own extraction), the same
passes took setup at SS from -81.3 ps to -30.9 ps (TNS -3.46 ns to -0.97 ns), hold from -5.4 ps to +10.6 ps at SS and
from -7.6 ps to +1.5 ps at FF, and data slew from 33 pins over the limit to 17, with 657 swaps in 27.6 minutes. The
worst path left ran from ``missq.rp_valid[3]`` to ``gen_lane[3].lane_front.reissue_slot[0]`` with every cell already
at SLVT, through an OA211x2 of 209 ps, and with its launch clock 67 ps later than its capture clock.

Run M
-----

Run M is ``make signoff`` from a clean checkout of commit 2fa76c2 in an empty build folder (/work/relM). The
checkout was moved forward to commit 1b0097c and then 1f2e3f5 while it placed and built the tree, before the ECO
stage started. Those commits change only ``flow/eco.tcl``, ``flow/vt_swap.tcl``, the ECO's variables in
``flow/config.mk`` and one prerequisite in the Makefile, so every stage before the ECO ran on the same inputs as at
1f2e3f5. The running make had read the old Makefile, whose ECO target lacks the new prerequisite, which changes
nothing for a first build.

Every stage up to the ECO's detailed route repeated runs L and L2 figure for figure: leaf drivers at 331.6 to
370.6 ps after the tree and 348.4 to 432.1 ps after its resize at global route, setup -223.5 ps to +0.57 ps and hold
-33.5 ps to +7.8 ps in the repair after global route, 66,148 violations in the first iteration of the detailed route
and 0 at the end (51.0 min, peak 27.7 GB), -81.3 ps and -7.6 ps routed, 37 clock drivers, 597 hold buffers and 1,600
nets in the ECO, and 66,821 violations in the first iteration of its route and 0 at the end (49.1 min, peak 30.7 GB,
with the scratch trial above beside it). The ECO stage's new extraction read -103.7 ps of setup at SS (TNS
-5.73 ns), -25.2 ps of hold at SS and -12.3 ps at FF, which are the figures of run L2's sign-off.

.. list-table::
   :header-rows: 1

   * - Threshold pass
     - Result
   * - setup at SS, 4 rounds
     - 276, 44, 16 and 16 endpoints under 10 ps; 493 cells faster, none undone; WNS -103.7 ps to -17.1 ps, TNS
       -5.73 ns to -50.2 ps
   * - hold at SS and FF, 3 rounds
     - 28, 4 and 3 endpoint paths under 3 ps; 55 cells slower, 6 undone for setup; hold -25.2 ps to -5.5 ps at SS
       and -12.3 ps to -6.1 ps at FF
   * - data slew at SS, 2 rounds
     - 11 pins over 320 ps, then 3; 5 drivers faster
   * - in all
     - 553 swaps, 6 undone, no cell moved; SLVT 15.2% (18,824 of 123,997 cells); 28 minutes with the extraction

The stages took 21 minutes to placement, 24 for the tree and its repair, 36 for global route, 25 for the tree's resize
at global route, 23 for the repair after it, 57 for the detailed route, 63 for the ECO's repair and route, and 28 for
the threshold passes.

Sign-off of run M
-----------------

``signoff run --record`` in ``make signoff`` (build/signoff/final of run M's checkout) read the slack that the
threshold passes had left, in both modes:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - func setup
     - -17.1 ps (7 of 44,948 endpoints, TNS -50.2 ps), ``decode/out_empty`` to
       ``missq.waiter_store[26].gate.icg_clone1234/ENA``
     - met
     - met
   * - hold, func and shift
     - -5.5 ps (1 endpoint)
     - -4.0 ps (1)
     - -6.1 ps (2, -8.7 ps in all)
   * - data slew
     - 351.3 ps on 2 pins (``place22848/A``, ``place22846/A``)
     - 338.0 ps on 2
     - 334.3 ps on 2

The worst hold is the scan input of ``gen_bank[3].bank.beat_data[223]``, fed straight from the inverted output of
``beat_data[168]`` with no cell between them. The launching register is already at RVT, so no threshold swap can
delay it. The two slew pins are the inputs of two buffers whose driver is already at SLVT. Sign-off's clocks check
passes (clock-pin slew and port-register skew), and so do IR drop, power, equivalence, gate-level simulation and the
mutants.

DRC and LVS failed. LVS found 20 wires, vias or pins of the database missing from the GDS (on M2 at (122.556,
3.735) um and 19 more), and DRC found faults by the thousand on sign-off's 130 windows that run L2, the same route
without the swaps, did not have: 33,322 of V1.M2.EN.2 (enclosure of V1 by M2), 3,983 of M3.S.6, 902 of M2.S.6, 91 of
V1.S.3, 8 of M2.S.2 and 2 of M4.S.2. The threshold passes are not the cause. The ECO stage extracted the routed
database for them and then wrote it, and extraction orders the wires of the database that it reads. On run M's
routed database before the ECO, a DEF written after ``extract_parasitics`` is 107 MB against 198 MB before it, and
each net's wire is rewritten as one ordered path with vias between its segments (net ``_00000_``: separate M2 and M3
segments before, one path with VIA12 and VIA23 after). The ECO's first extraction had never shown this, because
the ECO destroys every wire after it and routes again.

Commit 8c22dce moves the passes out of the ECO session. ``flow/vt_swap.tcl`` reads the ECO's database, extracts it,
decides and writes the swaps to ``results/5_5_vt_swaps.tsv``, and writes no database. ``flow/vt_apply.tcl`` loads
the ECO's database afresh, swaps the listed cells through odb and writes ``5_5_vt.odb``, and fails if a cell is not
the master the list names, if the new master's outline or pins differ, or if any wire of the nets on the swapped
cells or any instance's place changes. On run M's ECO database in a scratch folder it applied 600 swaps with the
wires of 1,142 nets unchanged, and it failed, as it should, on a list that named a master of another size and on a
copy in which one of those wires was destroyed. The deciding session ran once on the same database with its margins
set so that no swap was made, to try its loading, extraction and list.

Run N is run M's routed database before the ECO (a copy in /work/relN with the file dates of the earlier stages
renewed) and ``make signoff`` of commit 8c22dce from there: the ECO, the two threshold sessions, the final stage,
GDS and the whole sign-off. Its stages before the ECO are run M's.

Verdicts of run M
-----------------

The whole run gives SIGNOFF FAIL with 23 checks passing: routing, DRC and LVS fail, and slack and electrical are
open on the pending rows above. Routing also fails on the rewritten wires (corner spacing on M2 to M6 by the
thousand, from sign-off's own check of the database). ``signoff run --release`` on the same run (build/signoff/release
of run M's checkout, started beside the whole run) gives SIGNOFF FAIL with 24 checks passing, and fails routing, DRC,
LVS, slack and electrical, since the release bars allow no open item. runs/signoff.csv comes from the whole run: power
80.5 mW, 104,904 cells after synthesis, 1.51 m of wire, setup -17.1 ps and hold -6.1 ps.

Of the project's own checks on run M, the scan shift simulation (8 chains of 2,593 and 2,594 flops), the four-state
check and the target check (SLVT 15.2%, 18,824 of 124,078 cells) pass, and the clock figures fail as in run L2
(insertion 391.0 ps, skew 60.4 ps at SS, 2 clock pins over 60 ps of slew at TT), since the swaps leave the tree alone.
The hand-off views of run M were built by ``make handoff`` and passed ``make handoff-check`` (doc/integration.rst).
