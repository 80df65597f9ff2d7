Trial 17: the last-repair stage in the flow to GDS
==================================================

Whole sign-off of make fix's result on run O
--------------------------------------------

Run O's fix database (``5_6_fix.odb``, the stage's fourth run, runs/trial16.rst) went through the final stage in a
scratch folder (/var/cache/perthite/fixO/flow, every earlier result linked from run O's build folder and
``5_route.odb`` linked to ``5_6_fix.odb``), then through ORFS's ``do-gds`` in the same folder, and then a whole
``signoff run`` without ``--record`` (checkout of commit ce3336b, ``-D work=`` that folder, ``--out
build/signoff/fixO-full``, ``-j 3``; 20:33, 5,588 s). This is not a clean run: the stages before the fix stage are
run O's, and the GDS was made by hand in that folder.

The verdict is **SIGNOFF FAIL** with 28 checks passing, not applicable frozen, antenna, rebuilt, levels and faults,
and one failure: ``record``, whose only failed item is ``setup_slack_ns: 0.001585, recorded as -0.017068 (within
0.0182)``, that is, the new setup slack differs from run O's in runs/signoff.csv, which a run without ``--record``
does not rewrite. Every check of the design passes on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - func setup
     - +1.6 ps, ``missq.waiter_state[43]`` to ``missq.waiter_store[26].gate.icg_clone1234/ENA``
     - +182.6 ps
     - +234.0 ps
   * - func hold
     - +4.7 ps, scan input of ``gen_bank[5].bank.beat_data[40]``
     - +5.6 ps
     - +1.3 ps, ``decode/recip/quotient_less[252]/D``
   * - output setup, output hold
     - +49.4 ps, +88.6 ps
     - +194.8 ps, +62.2 ps
     - +272.4 ps, +46.0 ps
   * - data slew (limit 320 ps)
     - 318.3 ps on ``place23230/A``
     - 315.4 ps
     - 318.4 ps on ``gen_bank[6].bank.beat_gate.icg_clone1107/SE``
   * - port-register skew, ``clk`` func (limit 45.5 ps)
     - 25.6 ps
     - 21.8 ps
     - 19.9 ps

Shift mode: hold as in func, setup at least 4.88 ns; the shift port-register skew reads 40.7 ps at SS (limit 500 ps),
from ``decode/out_empty`` clocked 41.6 ps earlier by the fix stage. Clock-pin slew at TT 58.7 ps, 0 of 20,746 pins
over 60 ps. Capacitance worst 21.1 fF of 23.04 fF. DRC passes on 130 of the 646 windows (97,752 markers in the 19
rules that stock blocks break too are not judged); routing: 0 opens of 126,588 nets, 0 shorts, 0 rule violations;
LVS passes (0 opens of 126,590 nets). IR drop 0.64% (4.04 mV) on VDD and 0.78% (4.90 mV) on VSS; power 80.48 mW
(SRAMs 42.3 mW, clock 7.5 mW, leakage 3.4 mW), estimates on the SRAM's typical-only view. Placed cells 124,084;
wire 1.51 m; mutants 26 of 30 and 20 of 20 in control.

The fix stage's own extraction (runs/trial16.rst) and sign-off's agree: setup +1.6 ps at SS, hold +1.3 ps at FF.

The flow change
---------------

Commit ce3336b puts the stage into the flow to GDS: the final stage depends on ``5_6_fix.odb``, and the stage's
list of nets routed again without a change starts from flow/fix_reroute.txt, the three nets whose pins run O's
route found without access point (net23952, net23956, ``decode/_07309_``), so that a clean run needs one run of the
stage where run O needed four. The retry in a fresh session stays for any other such pin. signoff/pending is empty.

Run P
-----

Run P is ``make signoff`` from a clean checkout of commit ce3336b in an empty build folder (/work/relP, build folder
/var/cache/perthite/relP-build), started once at 18:50 and not touched. For its first 1 h 45 min the whole
sign-off above ran beside it with three threads.

Every stage before the fix stage repeated run O figure for figure: +0.57 ps of setup and +7.80 ps of hold after the
repair at global route, 66,148 violations in the first iteration of the detailed route and 0 at its end (52.8 min,
peak 28.0 GB), -81.3 ps of setup and -7.6 ps of hold on the ECO's repair, and after the threshold stage (521 cells
swapped, the wires of 1,335 nets on them unchanged) setup -17.1 ps at SS (TNS -50.2 ps), hold -5.5 ps at SS and
-6.1 ps at FF. The fix stage needed one run (23:21 to 23:48): it made the same five repairs as on run O (the clock
of ``decode/out_empty`` from its leaf buffer's input, 41.6 ps earlier; 2, 2 and 1 hold buffers at the scan inputs
of ``decode/id_moved``, ``gen_bank[3].bank.beat_data[223]`` and ``missq.waiter_entry[247]``; ``net40071``'s 3 far
loads behind a buffer), routed the 15 nets again (24, 12, 2, 2 and 0 violations, 13.6 min, peak 31.2 GB) and read
setup +1.6 ps at SS (TNS 0) and hold +4.7 ps at SS and +1.3 ps at FF on its own extraction.

Sign-off of run P
~~~~~~~~~~~~~~~~~

The final stage and GDS followed (6_final.gds at 00:00). ``signoff run --record`` in ``make signoff``
(build/signoff/final of run P's checkout, ``-j 6``, 00:00 to 01:41) gives **SIGNOFF PASS**: 28 checks pass, and
frozen, antenna, rebuilt, levels, faults and record (which wrote its 17 figures to runs/signoff.csv) have nothing to
judge. Every figure equals that of the whole sign-off of run O's fix database above: setup +1.6 ps at SS, +182.6 ps
at TT, +234.0 ps at FF; hold +4.7, +5.6 and +1.3 ps; shift setup at least 4.88 ns; output setup +49.4 ps and output
hold +46.0 ps at their worst corners; data slew 318.4 ps against 320 ps; port-register skew 25.6, 21.8 and 19.9 ps;
clock-pin slew 58.7 ps at TT; DRC 0 judged violations on 130 of 646 windows (97,752 markers in 19 rules that stock
blocks break too, not judged); routing 0 opens, 0 shorts, 0 rule violations; LVS passes; IR drop 0.64% (4.04 mV)
VDD and 0.78% (4.90 mV) VSS; power 80.48 mW (SRAMs 42.3, clock 7.5, leakage 3.4 mW; estimates on the SRAM's
typical-only view); 104,904 cells after synthesis, 124,084 placed; die 62,572.9 um2; wire 1.51 m; coverage 99.9% of
lines and 99.8% of branches; mutants 26 of 30 and 20 of 20 in control.

``signoff run --release`` (``--out build/signoff/release``, ``-j 5``) was started beside it at 00:01 and gave
SIGNOFF FAIL: the same 28 checks pass and record fails on one item, ``setup_slack_ns: 0.001585, recorded as
-0.017068``, since it read runs/signoff.csv (run O's figures) before the ``--record`` run rewrote it.

``signoff run --release`` was run again on run P the next day, once, alone, on the figures that run P had recorded
(the same checkout, whose runs/signoff.csv equals the committed one; ``--out build/signoff/release2``, ``-j 6``,
02:28 to 03:58). It gives **SIGNOFF PASS perthite_itd: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults**. Against the ``--record`` run it adds the release bars' goals check (4 of 4 items) and record passes (19 of 19
items), with the same 17 figures (setup slack 1.585 ps, hold slack 1.265 ps, power 80.484 mW, die 62,573 um2).

``make handoff WORK_HOME=build/flow`` and ``make handoff-check`` ran on run P at 00:01 and passed: GDS 222.3 MB,
LEF 0.40 MB, netlists 20.2 MB and 36.9 MB (with supplies), SPEF 281.6 MB at each corner, Liberty 2.32 MB (SS) and
2.32 MB (FF), pin table 0.12 MB, chain table 1.6 MB (8 chains of 2,593 to 2,594 flops); clock latency at the ports
351.3 ps (``clk``) and 137.9 ps (``hclk``) at SS, 232.5 ps and 79.9 ps at FF.

Own checks of run P
~~~~~~~~~~~~~~~~~~~

After sign-off, ``make signoff`` ran the project's own checks on run P: the four-state check passes (no unknown
control output in 598 core cycles); the scan shift simulation passes (8 chains of 2,593 to 2,594 flops, 20,745 scan
flops, each chain's output following its input after its length, no SRAM enable while ``scan_en`` was high, and a
lookup answered after the resets); the target check passes 14 of 14 (SLVT 15.2%, 18,825 of 124,084 cells). The
clock-tree figures fail: at SS insertion 391.0 ps (limit 350) and skew among ``clk`` registers 71.5 ps (limit 50),
earliest ``decode/out_empty`` at 319.5 ps, which the last-repair stage clocks 41.6 ps early on purpose (60.4 ps
without it, run O); at TT 2 clock-gate pins at 78.7 ps of slew (limit 60), worst
``gen_bank[4].bank.beat_gate.icg_clone180/CLK``; gate lead 12.6 ps at SS passes.
