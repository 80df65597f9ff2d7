Trial 18: clock trees whose lower levels never cross an SRAM
==============================================================

Run P's tree (``flow/clock_tree.py`` as released) meets the plan's clock table on placement estimates and loses it at
global route (runs/trial14.rst). On run P's own global route, before the repair of ``flow/grt_repair.tcl``
(``5_1_grt_unrepaired.odb``), the clock-tree check reads:

.. list-table::
   :header-rows: 1

   * - Figure (``make clock-tree``)
     - Run P's tree at global route
     - Bound
   * - insertion, SS
     - 394.5 ps
     - 350 ps
   * - skew among ``clk`` registers, SS and FF
     - 100.6 ps, 95.5 ps
     - 50 ps
   * - clock-gate lead beyond the gate's delay, SS
     - 14.2 ps
     - 30 ps
   * - clock-pin slew, TT
     - 7 pins over 60 ps
     - 60 ps
   * - port-register skew from the mean, SS and FF
     - 37.9 ps, 23.9 ps
     - 45.4 ps

The latest register (``sched.second_row[136]``) is clocked through ``clk_r2_branch4``, which stands in the bank
channel at x = 174 um and drives a clock-gate clone at x = 135 um, back across SRAM 4: its tap's net and its own net
cross the SRAM, 61 ps and 27 ps of wire, 202 ps of slew at the branch input. Region 2 was cut by bisection across the
SRAM column, so its branches mix sinks from both sides of it.

Zoned trees
-----------

``CLOCK_ZONES=1`` makes ``flow/clock_tree.py`` cut the regions by zone: below the top of the SRAMs a sink belongs to
the channel between two SRAM columns (split at the columns' centres), above them to one half of the band, split at
the median x of its sinks. Each zone gets regions in proportion to its sinks (at least one) and is one group, so no
region, branch, tap or group net crosses an SRAM; only the arms, nets of one load, do. On run P's placement the
zones are the two halves of the band (6,702 and 6,704 sinks, 5 regions each), the left bank channel (1,241 sinks, 2
regions), the centre channel (961, 1), the right bank channel (1,734, 1) and the decoder strip (3,319, 2): six groups
and six arms. The default (``CLOCK_ZONES=0``) is the released tree, which is what ``make signoff`` builds.

Each tree below was built on run P's placement (``3_place.odb`` copied into its own work folder under
/var/cache/perthite/tree4), then repaired by ``flow/cts.tcl``, globally routed by ORFS's ``do-5_1_grt`` and sized
again by the global-route stage of ``flow/clock_tree.py``, at 8 threads, from a copy of the checkout with the
script of the commit that names the tree (Z1 bf39047, Z2 22ddbad, Z3 d562af3, Z4 the commit that adds this
record). In the script as committed last, ``CLOCK_ZONES=1`` alone builds Z2, Z3 is ``CLOCK_ARM_IN_PIN_CHANNEL=1``
and Z4 is ``CLOCK_PAD_RESET=1 CLOCK_LEAF_SINKS=16``. The repair of ``flow/grt_repair.tcl`` was not run. Figures are from ``make clock-tree`` on each
``5_1_grt_unrepaired.odb``; the placement figures are the script's own lines (late arrivals with the 5% derate, so
about 10 ps above the check's mid arrivals). Stage arrivals below come from scripts/clock_levels.tcl and
scripts/clock_path.tcl, region arrivals from scripts/clock_regions.tcl and route lengths (global-route guides against
each net's pin span) from scripts/clock_guides.py; the reroute experiment at the end is scripts/clock_reroute.tcl.

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement: groups, leaf drivers (ps)
     - Insertion SS (ps)
     - Skew SS, FF (ps)
     - Gate lead (ps)
     - Slew TT
     - Port skew SS, FF (ps)
   * - run P's tree (run P's own stages)
     - 334.4 to 340.7, 331.6 to 370.6
     - 394.5
     - 100.6, 95.5
     - 14.2
     - 7 pins over 60 ps
     - 37.9, 23.9
   * - Z1: zones, arms at their midpoints moved off any SRAM
     - 269.5 to 351.0, 293.0 to 388.4
     - 385.9
     - 109.2, 89.0
     - 12.9
     - passes
     - 57.5 (fails), 49.6 (fails)
   * - Z2: Z1 and chains of padding buffers
     - 349.5 to 353.7, 343.6 to 388.4
     - 390.9
     - 71.7, 60.4
     - 11.4
     - passes
     - 33.3, 28.0
   * - Z3: Z2 with each arm's repeater in the pin's channel, level with its group (``CLOCK_ARM_IN_PIN_CHANNEL=1``)
     - 352.3 to 354.5, 345.8 to 391.4
     - 413.5
     - 68.1, 68.8
     - 12.7
     - passes
     - 31.3, 30.0
   * - Z4: Z2, every sized padding at its fastest before the global-route stage reads its target
       (``CLOCK_PAD_RESET=1``), and leaves of at most 16 registers (``CLOCK_LEAF_SINKS=16``)
     - 349.9 to 361.9, 350.4 to 381.2
     - 438.8
     - 81.1, 74.1
     - 10.6
     - passes
     - 38.5, 34.4

Z1's groups could not be balanced: the group of the centre channel, next to the pin, was 80 ps early, and one
padding buffer delays at most about 35 ps. Z2 puts fixed BUFx2 paddings ahead of the sized one, a round at a time,
until each cell is within 6 ps of the latest (five rounds for the centre channel's group), and so its groups end
within 4.2 ps at placement and 14.9 ps at global route.

Z2 improves skew by 28.9 ps at SS and 35.1 ps at FF over run P's tree at the same stage, and its clock pins meet
60 ps at TT, but it misses both skew and insertion. At global route its regions' mean arrivals are 337.6 to
357.1 ps in the left half of the band (one group, 18 ps early) and 367.0 to 371.1 ps elsewhere, and each region
spreads 20 to 40 ps about its mean. Its latest register (``gen_bank[4].bank.beat_data[83]``, 390.9 ps) is reached
through:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input (ps)
     - Output (ps)
     - Input slew (ps)
   * - ``clk_root``, BUFx16f
     - 4.5
     - 33.1
     - 17.3
   * - ``clk_arm1_0``, BUFx16f
     - 75.7
     - 118.0
     - 143.5
   * - ``clk_group1``, BUFx8
     - 133.1
     - 187.8
     - 56.3
   * - ``clk_r5_tap0_pad``, BUFx4
     - 199.9
     - 243.5
     - 83.2
   * - ``clk_r5_tap0``, BUFx16f
     - 243.7
     - 276.7
     - 19.1
   * - ``clk_r5_branch0``, BUFx16f
     - 292.3
     - 330.6
     - 73.2
   * - ``gen_bank[4].bank.beat_gate.icg_clone599``, ICGx5
     - 333.6
     - 379.8
     - 32.6
   * - register clock pin
     - 390.9
     -
     - 75.9

The root's net (six loads, 42.6 ps to the far arm, 143.5 ps of slew) and a padding buffer sized on placement
estimates, when region 5 was early, stand on the latest path, and the gate, at the largest size there is, drives its
registers at 46 ps with 75.9 ps of slew. In the routes (guides against each net's span), the arm to the left bank
channel, which leaves the centre channel at a slant, routes at 2.28 times its span in Z2 (2.58 in Z1), and the
left half band's group net at 2.16 times (340.9 um for 158.2 um); the other arms route at 1.08 to 1.33 times.

.. image:: trial18_clock.png

Z2's tree at global route (``scripts/clock_dump.py`` and ``scripts/clock_png.py``): each net drawn from its driver
to its loads, top level black, taps red, branches blue, leaf drivers green, SRAMs grey.

Z3 tried to straighten the arms: every arm repeater stands in the pin's channel, level with a group that lies in a
bank channel (or at the channel's top for a group in the band), so the root's net stays in the centre channel
(116.2 um of span against 170.3 um) and each arm's leg to its group runs straight across the SRAMs. The straight
legs detoured all the same: the leg to the left bank channel routed at 2.58 times its span, the leg to the right
bank channel at 2.40, the 146 um leg to the decoder strip at 1.75 and the leg to the right half of the band at 1.72,
with 165 and 181 ps of slew at their ends. Over the SRAMs M5 to M7 carry the bank beats and the bisection, and the
global router takes the clock's legs around them whatever their shape. Z3's insertion is 22.6 ps worse than Z2's.

Z4 took the two other causes on Z2's latest path. Its leaves of at most 16 registers (1,689 gates and clones against
1,398) brought the leaf stage from 46.0 to 41.6 ps and the branch stage from 84.7 to 78.1 ps, and the leaf drivers
ended within 30.8 ps at placement against Z2's 44.8 ps. At the global-route stage, though, every sized padding was
set to the size that was fastest in a table where all of them change size together; the paddings of one group's
taps hang on one net, so together at those sizes they loaded it, and the latest arrivals the stage balanced to rose
to 414.8 ps for the groups and 446.0 ps for the regions, against Z2's 398.6 and 398.8 ps. Insertion rose by 47.9 ps
and skew by 9.4 ps over Z2. Both changes were made in one run, so the run does not show what the smaller leaves do
alone at global route.

Outcome
-------

No tree meets the plan's table at global route. Against run P's tree, the zoned tree Z2 brings skew from 100.6 to
71.7 ps at SS and from 95.5 to 60.4 ps at FF and meets the 60 ps slew at TT, with port-register skew and the gate
lead within their bounds; insertion stays at 390.9 ps (Z1's 385.9 ps is the lowest of the four, with skew 109.2 ps).
What limits it:

- insertion: the latest path has six driver stages and a gate from the pin (root, arm, group, tap, branch, gate),
  and on Z2 about 40 ps of it is the root's net to its six arms and 44 ps a padding sized when its region was early;
  the stages themselves, with their wires, take about 320 ps on that path;
- skew: the arms and group nets that cross an SRAM or run in the crowded band still detour at global route (2.16 to
  2.58 times their span), and the global-route stage cannot add paddings, so the group that the detours made early
  (the left half of the band, 18 ps) stays early;
- within a region, arrivals spread 20 to 40 ps about the region's mean.

None of the zoned trees is the flow's default, and none went on to detailed routing or sign-off: the released tree
is what ``make signoff`` builds and what run P signed off. Untried: a global route that gives the clock's nets their
tracks first (OpenROAD's global router has no per-net layer range and no clock priority; an incremental reroute of
the tree's nets after the full route, tried once on run P's global route with no capacity limit, left every guide as
it was), paddings added at the global-route stage, and the smaller leaves without the padding reset.
