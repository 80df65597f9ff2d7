Trial 19: the zoned tree balanced again on its global routes
=============================================================

Trial 18 ended with the zoned tree Z2 at 390.9 ps of insertion and 71.7 ps of skew at global route, and named two
causes that the global-route stage of ``flow/clock_tree.py`` could not reach: it could resize cells but not add or
remove them, so the paddings that placement estimates had put on every group and on 21 of the 24 taps stayed where
they were, and a padding sized when its region was early stood on the latest path. This trial gives that stage the
means to change the netlist, under two switches that are off by default.

- ``CLOCK_GRT_PADS=1`` takes out every padding of the groups and taps, reads the arrivals on global routes and pads
  again from them, and then pads each leaf driver (clock gate or buffer) still more than 8 ps early. Every change
  of the netlist is made inside an incremental window of the global router, legalized and routed before anything
  is measured. Each tap is balanced on the leaves below it rather than on its region's mean.
- ``CLOCK_GRT_SPLIT=1`` splits, before any level is balanced, every clock gate and branch that is late at its
  largest size by more than 3 ps over its level's target. Its loads are cut at the median along the longer side
  of their box, and the upper half moves to a copy on the same input net. It also splits the root at the pin, so
  that each root drives three of the six arms.

The trees below are Z2's placement and global route from trial 18 (``5_1_grt.odb`` of Z2, built on run P's
placement), with only the global-route stage run again, except Z6, which was built from run P's placement. Figures
are from ``make clock-tree`` on each ``5_1_grt_unrepaired.odb``, before the repair of ``flow/grt_repair.tcl``. Work
folders are under /var/cache/perthite/tree5. The stage was run at three to eight threads from a copy of the
checkout at the commit named.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion SS (ps)
     - Skew SS, TT, FF (ps)
     - Gate lead (ps)
     - Slew TT (ps)
     - Port skew SS, FF (ps)
   * - Z2 (trial 18)
     - 390.9
     - 71.7, not read, 60.4
     - 11.4
     - passes
     - 33.3, 28.0
   * - Z5: paddings rebuilt (``CLOCK_GRT_PADS=1``, commit 4a914c4)
     - 362.1
     - 46.6, 45.1, 51.5 (fails)
     - 11.4
     - 57.2
     - 17.8, 18.5
   * - Z5b: Z5, late gates and branches split, early gates padded (``CLOCK_GRT_SPLIT=1``, e16bcf7)
     - 353.0
     - 30.2, 32.1, 39.7
     - 11.4
     - 48.3
     - 13.8, 19.4
   * - Z5c: Z5b, each tap balanced on its own leaves, late taps split (6354d75 without its root split)
     - 362.7
     - 32.6, 33.7, 41.7
     - 11.4
     - 48.3
     - 12.3, 19.2
   * - Z5d: Z5c and the root split (6354d75)
     - 345.9
     - 30.0, 36.1, 42.7
     - 11.4
     - 48.3
     - 12.6, 19.2
   * - Z5e: Z5d without the tap split, with the review's fixes (029fefb)
     - 339.7
     - 27.9, 29.8, 36.6
     - 11.4
     - 48.0
     - 13.4 at SS
   * - Z6: Z5's stage on a tree of 16-register leaves (``CLOCK_LEAF_SINKS=16``, 4a914c4), run P's placement
     - 373.1
     - 36.9, 38.2, 46.8
     - 10.6
     - 49.3
     - 19.0, 21.9

The bounds are 350 ps, 50 ps, 30 ps, 60 ps and 45.4 ps. Z5d is the first tree that meets the plan's whole table at
global route, and Z5e, the script as committed last, meets it with more room.

.. image:: trial19_clock.png

Z5d at global route (``scripts/clock_dump.py`` and ``scripts/clock_png.py``): top level black, taps red, branches
blue, leaf drivers green, SRAMs grey.

What each step did
------------------

Rebuilding the paddings (Z5) took out 42 of them and put back 5 on the groups and 21 on the taps. The groups were
balanced to 349.4 ps and the regions to 364.3 ps in the script's late arrivals, against 398.6 and 398.8 ps for Z2,
so insertion fell by 28.8 ps and skew by 25.1 ps at SS. The extremes that were left were single leaves. The earliest
register (315.5 ps) sat behind a clone of one register at ICGx5, reached at 291.6 ps, and the latest (362.1 ps)
behind ICGx5 gates of 20 to 24 registers reached at 304.7 to 310.0 ps, with 62 to 76 ps of slew at their
registers.

Splitting (Z5b) divided 99 gates and 16 branches and padded 73 early leaves, and the leaf drivers ended within
31 ps of each other instead of 48 ps. Skew fell to 30.2 ps at SS and 39.7 ps at FF. Insertion fell by 9.1 ps only,
because the regions' target (365.1 ps) is set by the latest region's mean, which splitting does not move.

The tap split of Z5c made it worse. A tap looks late because its group's arm is long, and its copy added a load to
a group buffer already at its largest size, so the groups' target rose by 2.8 ps and the taps' target by 7.2 ps, part of which comes from judging each
tap on its own leaves.
Splitting the root (Z5d) was what moved the latest region. The root had driven all six arms across the block, and
its net had taken 42.6 ps to the far arm with 143.5 ps of slew there. With two roots beside the pin, each driving
three arms, the arms were reached at 47.4 to 69.1 ps, the groups balanced at 334.4 ps against 352.4 ps, and
insertion fell to 345.9 ps. Z5e keeps the root split and drops the tap split.

Z6 asked whether smaller leaves alone would shorten the latest path. At placement they did not. With 1,689 gates
and clones against 1,398, the tree's groups were balanced at 358.3 ps on global routes, 8.9 ps later than Z5's,
and insertion rose by 11.0 ps. No split or root split was run on Z6.

Repair on global-route parasitics
---------------------------------

``flow/grt_repair.tcl`` was run on Z5d's and Z5e's trees at six threads, and its reports are set beside run P's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
     - Z5d
     - Z5e
   * - setup WNS at SS before the repair (ps)
     - -223.5
     - -93.1
     - -96.2
   * - setup TNS at SS before the repair (ns)
     - -139.6
     - -20.3
     - -21.4
   * - worst hold slack before the repair (ps)
     - -33.5
     - -30.7
     - -29.0
   * - worst setup slack after the repair (ps)
     - +0.6
     - +38.6
     - +38.6
   * - worst hold slack after the repair (ps)
     - +7.8
     - +9.8
     - +9.9
   * - cells resized, hold buffers inserted
     - 777, 1,206
     - 418, 776
     - 574, 706
   * - incremental routes ending with congestion (GRT-0115)
     - 2
     - 0
     - 2

The setup repair left 38.6 ps of slack where run P's had left 0.6 ps, and hold needed a third fewer buffers.

Review
------

The global-route stage of Z5d was read by a reviewer with no part in it, given the requirements, a description of
the stage and the script. Its findings are G1 to G10 in doc/design_review.rst. Z5e's commit covers four of them
(the windows, the router's layers, a final route of every tree cell, and empty taps). Z5c had already borne out a
fifth, the late-tap split.

What was not done
-----------------

No tree of this trial went on to detailed routing or sign-off, so none has a routed clock figure. Both switches are
off by default, so ``make signoff`` still builds the released tree that run P signed off. Taking Z5e into the flow
needs the zoned tree's own review findings (N1 to N8) and G1 to G10 settled, and a full run, about 5 h 15 min to
GDS and 100 min of sign-off. Hold after splitting is judged only by the repair stage. Common-path credit between
the two halves of a split gate or root is not in the clock check's mid arrivals, and sign-off's setup and hold
have not read it.

A run from run P's placement to GDS with ``CLOCK_ZONES=1 CLOCK_GRT_PADS=1 CLOCK_GRT_SPLIT=1`` on make's command line
(run Q, a checkout of the commit that adds this record, build folder /var/cache/perthite/relQ-build) was started
after these trees. It is not recorded here.
