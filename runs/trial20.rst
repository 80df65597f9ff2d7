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
     - 05:15 (5_4_eco.odb), restarted 03:21
     - setup -81.29 ps and hold -7.58 ps on the ECO's repair, as run P; 37 clock drivers sized up, 597 hold buffers,
       1,600 nets routed again globally; detailed route 0 violations at the end (90.9 min, peak 31.4 GB)
   * - threshold swaps
     - 05:52 (5_5_vt.odb)
     - setup -17.1 ps (TNS -50.2 ps) and hold -5.5 ps at SS, -6.1 ps at FF after them; 521 cells swapped, the wires
       of 1,335 nets on them unchanged; as run P
   * - last repairs
     - 06:32 (5_6_fix.odb)
     - one run: the five repairs of run P (``decode/out_empty`` clocked 41.6 ps earlier, 2, 2 and 1 hold buffers,
       ``net40071`` split), 15 nets routed again to 0 violations (25.7 min, peak 31.3 GB); setup +1.6 ps at SS, hold
       +4.7 ps at SS and +1.3 ps at FF on its own extraction, as run P
   * - final stage and GDS
     - 06:38, 06:54 (6_final.gds)
     - 124,084 cells, die 62,572.9 um2 (``make targets``), as run P

The machine takes longer for each stage than run P's did.

The ECO stage had started at 01:38 from the same build folder and was cut by the end of the machine's session; make
started it again from 5_3_route_before_eco.odb. Before that, the checkout was brought to commit c45c956 (a
fast-forward). The files it changed are constraints, the sign-off configuration's latch waiver, a comment in
flow/scan_stitch.tcl, the documents, scripts/source_times.py and the Makefile's first step, none of them read by a
stage of the flow, and make ran only the stages from the ECO on. Before sign-off it was brought to commit 541dd3f,
which changes only a comment of the shift-mode SDC.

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


The hold exception from ``hclk`` to ``clk`` that stays
------------------------------------------------------

The shift-mode SDC keeps ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]``. To find what it
covers, the same scratch script read the SDC less that one line on run R's 5_1_grt.odb (global routes, after repair)
at SS and listed every hold endpoint from ``hclk`` to ``clk``: 22,095, of which 22,066 scan enables and the eight
SRAMs' ``ce_in`` and ``we_in`` from the ``hclk``-referenced budget of ``scan_en``, the first flops of the eight
chains from the ``hclk``-referenced budget of ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[2]``'s ``clk``-referenced
budget (launched by ``ahb.data_register[2]``, the last flop of chain 2), and the first stages of four fabric-to-core
synchronizers (from ``ahb.cdc.inv_req``, ``ahb.cdc.snap_req``, ``ahb.enable`` and ``ahb.cdc.link_reset``). Without
the exception they would fail by up to 172.1 ps, since the ``hclk`` budgets count from the mean ``hclk`` arrival
(about 140 ps) and ``clk`` registers are clocked about 350 ps after the edge. No scan path runs from an ``hclk`` flop
to a ``clk`` flop: chain 2's ``hclk`` segment is the end of its chain (chain table of run R: chain 2 holds 2,500
``clk`` flops, the latch and then 93 ``hclk`` flops). Commit 541dd3f makes the exception's comment name these paths
and why none has a hold requirement in shift; the constraint itself is unchanged. ``signoff run --early`` on
3_place.odb with that commit (``--out build/signoff/early-shift2``, ``-j 2``) again passes exceptions (3 of 3),
constrained (19 of 19) and sdc (21 of 21), with 13 exceptions.

Own checks of run R
-------------------

The project's own checks of ``make signoff`` ran beside sign-off, from the same checkout (commit 541dd3f), on run R's
final database, with the Makefile's commands: the four-state check passes (no unknown control output in 598 core
cycles); the scan shift simulation passes (8 chains of 2,593 to 2,594 flops, 20,745 scan flops, each chain's output
following its input after its length, no SRAM enable while ``scan_en`` was high, a lookup answered after the resets);
the target check passes 14 of 14 (SLVT 15.2%, 18,825 of 124,084 cells). The clock-tree figures fail as on run P: at SS
insertion 391.0 ps (limit 350) and skew among ``clk`` registers 71.5 ps (limit 50), earliest ``decode/out_empty`` at
319.5 ps; at TT 2 clock pins over 60 ps of slew, worst ``gen_bank[4].bank.beat_gate.icg_clone180/CLK`` at 78.7 ps;
gate lead 12.6 ps at SS passes.

Sign-off of run R
-----------------

``signoff run signoff/perthite_itd.toml -D work=build/flow --out build/signoff/final --record -j 12`` from run R's
checkout at commit 541dd3f, started at 06:54 once GDS was written, ended at 09:43 and gives **SIGNOFF PASS
perthite_itd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record** (record wrote its 17
figures to runs/signoff.csv). Against run P's recorded figures only two change, both from the constraints: 13
exceptions (14) and 44,536 excepted endpoints (44,708). The other figures equal run P's: data slew 318.3 ps at SS and
318.4 ps at FF against 320 ps; port-register skew 25.6, 21.8 and 19.9 ps; clock-pin slew 58.7 ps at TT; routing 0
opens, 0 shorts, 0 rule violations, wire 1.512 m; DRC 0 judged violations on 130 of 646 windows (97,752 markers in 19
rules that stock blocks break too, not judged); LVS passes; IR drop 0.64% (4.04 mV) VDD and 0.78% (4.90 mV) VSS; power
80.48 mW; 104,904 cells after synthesis; coverage 99.9% of lines and 99.8% of branches; mutants 26 of 30 and 20 of 20
in control. The timing reports (build/signoff/final/timing/MODE/CORNER/sta.tsv) give:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Hold, ``scan_lockup`` to ``ahb.cdc.snap_misses[31]`` (SI)
   * - func, SS
     - +1.6 ps (``missq.waiter_state[43]`` to ``missq.waiter_store[26].gate.icg_clone1234/ENA``)
     - +4.7 ps
     - no hold check: in functional mode the clocks are asynchronous and hold from ``clk`` to ``hclk`` is a false
       path (setup +846.3 ps against the crossing bound)
   * - func, TT
     - +182.6 ps
     - +5.6 ps
     - no hold check
   * - func, FF
     - +234.0 ps
     - +1.3 ps (``decode/recip/quotient[224]`` to ``decode/recip/quotient_less[252]``)
     - no hold check
   * - shift, SS
     - +4,880.4 ps (the latch's setup, from ``ahb.cdc.miss_count[13]``)
     - +4.7 ps
     - +5,214.3 ps
   * - shift, TT
     - +4,908.1 ps (the same)
     - +5.6 ps
     - +5,171.7 ps
   * - shift, FF
     - +4,924.7 ps (the same)
     - +1.3 ps
     - +5,145.3 ps

Every figure but the last column equals run P's (runs/trial17.rst). The restored check is met by about half the
10 ns shift period at every corner, within 21 ps of the estimates on run R's databases before routing.

``make handoff`` and ``make handoff-check`` ran on run R beside the sign-off (07:06 to 07:40) and pass, with the same
sizes and port clock latencies as run P's views (351.3 ps and 137.9 ps at SS, 232.5 ps and 79.9 ps at FF). No
``signoff run --release`` was run on run R.
