Trial 16: run O, a whole clean run with the threshold stage on its own, and the last-repair stage
==================================================================================================

Run O
-----

Run O is ``make signoff`` from a clean checkout of commit e1cfa63 in an empty build folder (/work/relO, build folder
/var/cache/perthite/relO-build), started once and not touched until its sign-off had begun. It is the first whole
run in which the threshold swaps are decided in one session (``flow/vt_swap.tcl``) and applied in another that never
extracts (``flow/vt_apply.tcl``), the fix of run M's fault (runs/trial15.rst).

Every stage repeated runs M and N figure for figure: 66,148 violations in the first iteration of the detailed route
and 0 at its end (43.0 min, peak 28.0 GB), 37 clock drivers sized up and 1,600 nets routed again globally in the ECO,
0 violations at the end of its route (37.0 min, peak 31.0 GB), and -103.7 ps of setup at SS (TNS -5.73 ns), -25.2 ps
of hold at SS and -12.3 ps at FF on the ECO route's extraction. The threshold stage made 561 swaps with 6 undone (521
cells in its list, applied with the wires of 1,335 nets on them and every instance's place unchanged) and left setup
at -17.1 ps (TNS -50.2 ps), hold at -5.5 ps at SS and -6.1 ps at FF, and SLVT at 15.2% (18,824 of 123,997 cells).
The run took 4 h 5 min from its start to GDS (10:19 to 14:24), with the stages of a second run beside it for its
first two hours.

Sign-off of run O
~~~~~~~~~~~~~~~~~

``signoff run --record`` in ``make signoff`` (build/signoff/final of run O's checkout) gives **SIGNOFF OPEN**: 26
checks pass, slack and electrical are open on the pending rows, and frozen, antenna, rebuilt, levels, faults and
record have nothing to judge. Routing, DRC (on sign-off's windows) and LVS pass again, which shows that run M's
failures came from the database saved after extraction and that the threshold swaps themselves change no wire.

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
   * - data slew, func and shift
     - 351.3 ps on 2 pins (``place22848/A``, ``place22846/A``)
     - 338.0 ps on 2
     - 334.3 ps on 2
   * - port-register skew, ``clk``, func (at most 45.5 ps)
     - 25.6 ps
     - 21.8 ps
     - 19.9 ps
   * - clock-pin slew at TT (at most 60 ps)
     -
     - 58.7 ps, no pin over
     -

Power is 80.5 mW on the workload at SS (42.3 mW in the SRAMs, 7.5 mW in the clock network, 3.4 mW of leakage), the
static drop 0.64% (4.04 mV) on VDD and 0.78% (4.90 mV) on VSS, the wire 1.51 m, and 104,904 cells after synthesis.
runs/signoff.csv holds the recorded figures. The hand-off views were built from run O by ``make handoff`` and read
back by ``make handoff-check``, which passed (GDS 222.3 MB, LEF 0.40 MB, SS and FF Liberty 2.3 MB each, SPEF
281.5 MB at each corner).

Of the project's own checks that ``make signoff`` runs after sign-off, the four-state check (no unknown control
output in 598 core cycles), the scan shift simulation (8 chains, 2,594 and 7 of 2,593 flops, no SRAM enable during
shift) and the target check (utilization 48.1% at floorplan, 1.80:1, pins, SRAM placement, chains, SLVT 15.2%,
18,824 of 124,078 cells) pass. The clock figures fail as in runs L2 and M: insertion 391.0 ps and skew 60.4 ps among
the registers at SS, and 78.7 ps of slew at TT on two clock-gate pins (``gen_bank[4].bank.beat_gate.icg_clone180``
and one more); sign-off's own clock check, which judges register clock pins, passes.

Run N
-----

Run N (/work/relN) was run M's routed database in a copied build folder, taken through the ECO, the two threshold
sessions and the final stage on commit 8c22dce. Its final database was written (a DEF of 191 MB, against 107 MB for
run M's rewritten one), but its GDS step started the whole flow again from synthesis: the inner flow's GDS target
depends on every earlier stage's result, and the copy's checkout was younger than its synthesis results. It was
stopped at global route, after it had overwritten the copy's placement and tree databases, and run N has no
sign-off. Its ECO and threshold figures equal run O's. Its threshold database (``5_5_vt.odb``, written before the
rebuild began) served the trials of the last-repair stage below.

The last-repair stage
---------------------

What the threshold stage leaves on runs M, N and O is three small classes, each at a place that no swap reaches:

- setup: 7 clock-gate enables of ``missq.waiter_store`` from -17.1 ps to -0.9 ps at SS, all launched by
  ``decode/out_empty``. The path crosses from the decoder to the miss queue with about 200 ps of wire delay, every
  cell on it is at SLVT, and the launching register's clock arrives 383.3 ps after the pin against 284.7 ps for
  the gate's, since the gate is ahead of its registers by design;
- hold: the scan inputs of ``gen_bank[3].bank.beat_data[223]`` (-6.1 ps at FF, -5.5 ps at SS) and
  ``missq.waiter_entry[247]`` (-2.6 ps at FF), each fed straight from a register's output;
- data slew: 351 ps at SS and 334 ps at FF on two far loads of ``net40071``, a net of 14 loads and 46 fF of wire
  driven by a BUFx6f at SLVT. That the slew is nearly the same at FF shows that it comes from the wire.

``flow/fix.tcl`` (``make fix``, between ``vt`` and ``final``) repairs each class by one rule, decided on the
threshold stage's extraction before any change (see the script's head): a register that launches paths under 5 ps
takes its clock from its leaf buffer's input where its inputs keep 60 ps of setup and every endpoint that it then
brings under 3 ps of hold has the setup for hold buffers; endpoints under 3 ps of hold get BUFx2 buffers at RVT,
one for each 8 ps that they lack; a net with pins over the slew limit gets a BUFx6f between its driver and its far
loads. The new cells are legalized with every other cell locked, the changed nets lose their wires and are routed
again globally and in detail, and the rest of the wiring stays. A detailed route that stops on a pin without access
point (DRT-1231) has that pin's net routed again too and runs again, and any routing violation at the end fails the
stage. The database is written before the stage extracts to report slack.

Before the stage was run whole, its deciding part was tried twice on run N's threshold database. The first try
found the launching register on a port path, through the scan enable that reaches every register; scan enable and
scan input are left out of that test. The second refused the earlier clock because one scan path that it launches
(to ``decode/id_moved``'s scan input, 28.7 ps of hold at FF) would fall to -12.9 ps with the 41.6 ps gain at SS; such
endpoints now take hold buffers. A first whole try on run N at 6 threads stopped on DRT-1231 at
``missq.waiter_store[5].bank_q[1]``'s scan enable, a net that the stage had not touched, ten minutes into the route,
and the retry could not find the pin, whose name the database holds with escaped brackets.

On run O
~~~~~~~~

With the pin's name read as the database holds it, ``make fix`` ran on run O's threshold database at 12 threads
(commit 6e25fa0, pulled into run O's checkout after its GDS was written, and run beside its sign-off). Its decisions
were those of run N's tries: ``decode/out_empty`` takes its clock from ``clk_r11_leaf4``'s input, 41.6 ps earlier,
with 175.1 ps of setup left at its own inputs; five BUFx2 at RVT go in front of three scan inputs (two each for
``decode/id_moved`` and ``gen_bank[3].bank.beat_data[223]``, one for ``missq.waiter_entry[247]``); three of the 14
loads of ``net40071`` go behind a BUFx6f at (127, 122) um. Twelve nets were routed again globally. The detailed
route's first iteration stood at 57 violations at 30% of the die and then stopped, as on run N, on DRT-1231 at the
scan enable of ``missq.waiter_store[5].bank_q[1]``, a register at (126.5, 175.2) um, 53 um from the nearest new
cell, whose net (``net23952``) no change had touched. The retry routed that net again globally and started the
detailed route again, whose first iteration climbed to 16,564 violations at 30% and 42,826 at 80%: it was ripping up
the routed design rather than patching it, and it was stopped after 30 minutes, with sign-off's run still beside it.

Commit 8f27ed5 moves the retry into a fresh session: the stage writes the named pin's net to
``5_6_fix_reroute.txt`` and fails, and the Makefile runs it again, up to three times, each run routing the listed
nets again with the changed ones. On run O (``make fix`` in its checkout, 16:03 to 16:49, alone on the machine after
sign-off) every run made the same decisions and routed cleaner and further than the one before, and each stopped on
DRT-1231 at another pin that no change had touched:

.. list-table::
   :header-rows: 1

   * - Run of the stage
     - Nets routed again
     - First iteration of the detailed route
     - Stopped at
   * - 1
     - 12
     - 57 violations at 30%
     - ``missq.waiter_store[5].bank_q[1]/SE`` (net ``net23952``, scan enable)
   * - 2
     - 13
     - 71 at 30 to 50%, 111 at 60%
     - ``missq.waiter_store[16].id_q[5]/SE`` (``net23956``, scan enable)
   * - 3
     - 14
     - 169 at 80 to 90%
     - ``decode/carried[374]/D`` (``decode/_07309_``)

The fourth run (started by hand with the same command and the list of three nets kept, 16:49 to 17:20) routed 15
nets again and finished: 234 violations after the first iteration, then 24, 12, 2, 2 and 0 (12.9 min of detailed
route, peak 31.0 GB), with no pin left without access. It wrote ``5_6_fix.odb`` and then extracted it, and on that
extraction, with the flow's constraints at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Threshold stage (before)
     - After ``make fix``
   * - setup at SS
     - -17.1 ps (TNS -50.2 ps)
     - +1.6 ps (TNS 0)
   * - hold at SS
     - -5.5 ps
     - +4.7 ps
   * - hold at FF
     - -6.1 ps
     - +1.3 ps
   * - data slew, capacitance and fanout at SS
     - 2 pins over 320 ps
     - none over

These are the stage's own figures, on the flow's SDC and one extraction; sign-off has not read this database, since
the final stage, GDS and a whole sign-off (about two hours) did not fit in the session. The stage's figures before
its changes equal sign-off's on the same database to 0.1 ps. The Makefile now allows six runs of the stage, since
run O needed four; that loop as a whole has not been run.

So the stage is not yet part of the flow to GDS: ``make fix`` runs it alone, and the final stage takes the threshold
database as before, until a whole sign-off has read the stage's result. What is not known: why pins that no change touched have
no access point in the incremental route (the help's hint is that this is common in an ECO's route on a routed
block), and why the first iteration works over the whole die with violations in the hundreds for a dozen changed
nets. The next tries are to find every such pin before the route (a pin-access pass alone, if the router offers
one), and to route the changed nets in a scratch session in which every other net is held as special wiring, as the
help describes for metal-only changes, splicing their wires back into the database.

Sign-off's timing of the last-repair stage's result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's database of run O was taken through the flow's final stage in a scratch folder
(/var/cache/perthite/fixO, no GDS) and judged by ``signoff run --only slack,electrical`` (build/signoff/fixO of run
O's checkout, 17:26 to 17:52). Every timing and electrical item passes in both modes at SS, TT and FF: setup
+1.6 ps and hold +1.3 ps at worst, no slew, capacitance or fanout miss. Each check fails only on its pending row,
which the tool asks to remove because nothing fails under it. The verdict of that partial run is SIGNOFF FAIL for
that reason, with every other check not run. The rows stay until a whole ``make signoff`` with the stage in the
flow has read the same figures together with DRC, LVS and the rest.
