Trial 20: run R, the released flow from an empty build folder, for a sign-off of the shift-mode constraints
===========================================================================================================

Commit deecfb4 removed the shift-mode exception ``set_false_path -hold -from [get_clocks clk] -to [get_clocks
hclk]``, so that hold is checked on the path from the lockup latch ``scan_lockup`` (``DLLx1``, transparent while
``clk`` is low) to the first ``hclk`` flop of chain 2, and on every other path from ``clk`` to ``hclk`` in shift
mode. Neither mode's SDC is read by the flow (it reads constraints/perthite_itd_flow.sdc), so the layout of run P
is the layout to judge; but this machine's build folder was empty, so run P's layout had to be built again before a
whole ``signoff run --record`` could judge the new constraints on it.

Run R
-----

Run R is ``make gds`` from a clean checkout of commit 156edcb (/work/relR, build folder
/var/cache/perthite/relR-build, ``NUM_CORES`` 12 by default), started once at 19:42 and not touched. Its flow files
equal those of run P (commit ce3336b) but for flow/clock_tree.py, whose additions since then sit behind switches
that are off by default. The commits after it change constraints/, the sign-off configuration's latch waiver, a
comment in flow/scan_stitch.tcl, the documents, and the Makefile's start (scripts/source_times.py), none of which a
stage of the flow reads as a design input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures, against run P (runs/trial14.rst, runs/trial15.rst, runs/trial17.rst)
   * - synthesis to placement
     - 20:35 (3_place.odb)
     - not compared
   * - clock tree and its repair
     - 21:02, 21:14
     - not compared
   * - global route
     - 22:10
     - not compared
   * - tree balanced on global routes
     - 22:59
     - clk leaf drivers 348.4 to 432.1 ps after the resize, as run P
   * - repair after global route
     - 23:47
     - setup -223.52 ps (TNS -139.6 ns) and hold -33.54 ps before, +0.57 ps and +7.80 ps after: as run P
   * - detailed route and fill
     - 01:38 (5_3_route_before_eco.odb)
     - 66,148 violations after the first iteration, as run P, and 0 at the end; 97.8 min, peak 27.2 GB (run P 52.8
       min, 28.0 GB); wire 1,510,078 um
   * - ECO
     - started 01:38
     - not finished when this was written

The machine takes longer for each stage than run P's did; run R had not reached GDS when this record was written.

The restored hold check before routing
--------------------------------------

The shift-mode SDC of this checkout was read with OpenSTA (scratch script, one session a corner, propagated clocks)
on two of run R's databases. Every hold path from ``clk`` to ``hclk`` meets:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - ``scan_lockup`` to ``ahb.cdc.snap_misses[31]`` (SI), SS / FF
     - worst functional crossing, SS / FF
   * - 4_1_tree.odb, placement estimates
     - +5,235.4 / +5,175.1 ps
     - +236.8 / +169.9 ps, into ``ahb.cdc.core_link_sync.stage[0][0]``
   * - 5_1_grt.odb after repair, global routes
     - +5,193.9 / +5,133.1 ps
     - +206.1 / +135.4 ps, from ``ahb.cdc.core_link`` to ``ahb.cdc.core_link_sync.stage[0][0]``

The latch's path is launched at the falling edge of ``clk``, when the latch opens, and is held against the rising
edge of ``hclk`` before it, so it passes by about half the 10 ns shift period. The functional crossings pass by the
difference between the two trees' latencies (``clk`` 351.3 ps and ``hclk`` 137.9 ps at the ports at SS on run P,
runs/trial17.rst).

``signoff run --early`` on run R's 3_place.odb with this checkout's constraints (``--out
build/signoff/early-shift``, ``-j 2``) gives SIGNOFF PARTIAL with lock, placement, exceptions (3 of 3), constrained
(19 of 19) and sdc (21 of 21) passing; 13 exceptions.

Not yet run
-----------

The ECO, threshold and last-repair stages, the final stage and GDS of run R, and the whole
``signoff run --record`` in both modes that the changed constraints need. Until then runs/signoff.csv and the sign-off
figures in the README and the integration notes are run P's, judged with the earlier shift-mode constraints.
