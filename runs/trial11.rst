Trial 11: designed clock tree
=============================

Run G's routed tree missed every clock figure because the tree builder's register branch arrived late after routing
while its clock gates did not (runs/trial9.rst, trial10.rst). The trees here are built by ``flow/clock_tree.py`` on a
placed database and measured by ``scripts/check_clock_tree.tcl`` (``make clock-tree``). Trees t1 to t11 were built on
run G's placement (frozen RTL) and measured on placement estimates with clock wires at the resistance of M5, which the
check accepts only when asked (``CLOCK_TREE_PLACEMENT=1``). Tree t11 was then routed globally (work folder build/runH)
and measured again.

Trees
-----

.. list-table::
   :header-rows: 1
   :widths: 6 48 10 10 10 16

   * - Tree
     - Structure and balancing
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Slew at TT (ps)
     - Verdict
   * - t1
     - Binary tree of repeaters from midpoints, 16 taps; a gate per region drives leaf buffers of 16 registers
     - 522.9
     - 120.4
     - not read
     - fails; 9 stages before the tap and 72 ps from gate to registers
   * - t2
     - Fan-out of four from the pin; gates cloned for every 20 registers and driving them directly; ungated
       registers behind a feed and a leaf
     - 412.4
     - 124.8
     - 94.1
     - fails; the root net has 291 ps of slew and ungated registers one stage more
   * - t3
     - Leaves of 16 registers within 30 um, ungated registers one leaf level like the gates, arms with three
       repeaters
     - 364.8
     - 64.5
     - 52.7
     - fails insertion and skew, unbalanced
   * - t4
     - t3, every driver sized towards the median arrival, one cell at a time
     - 357.5
     - 55.8
     - 100.5
     - fails; sizing ignored slew (2,418 pins over 60 ps)
   * - t5 to t8
     - Sizing within a slew limit, by stage delay, arms tuned
     - 379 to 410
     - 90 to 96
     - 47 to 52
     - fail; the estimates went stale, see below
   * - t9
     - Sizing from tables with the parasitics estimated again for every size
     - 347.7
     - 62.0
     - 47.3
     - fails skew
   * - t10
     - t9 with one repeater an arm, 120 ps slew allowed inside the tree, final passes to one arrival
     - 343.3
     - 38.5
     - 47.2
     - passes on placement estimates (not routed)
   * - t11
     - Leaves of 24 registers within 40 um, early groups and taps padded with a buffer
     - 353.9
     - 44.8
     - 47.1
     - misses insertion by 3.9 ps on placement estimates
   * - t11 at global route
     - t11, routed globally with no overflow
     - 455.6
     - 139.2
     - 71.5 (7 clock-gate pins)
     - fails every figure but the gate lead (14.0 ps)

The check is seen to fail on a tree that misses: t1 to t9 and t11 at global route each report FAIL with the figures
above. Its gate-lead figure stayed between 3 and 14 ps on every tree from t2, because each gate drives its own
registers.

Sizing one cell at a time (t4 to t8) read stale figures. After ``swapMaster`` the nets of the cell lose their
estimated parasitics until they are estimated again, so the script measured a tree about 120 ps faster than the check
did (t7: 191 to 244 ps in the script, 320 to 410 ps in the check). From t9, every size of a level is tried on all of
its cells at once and the parasitics are estimated again before anything is read.

Global route
------------

At global route t11 lost the balance that the estimates showed. The tap of region 2, which drove 21 branches across
the centre column and the channel beside bank group 0 to 3, had 314 ps of slew at its loads and 104 ps of wire delay:

.. code-block:: text

   clk_group0        BUFx16f  (90.8,102.1)  out 167.7  in-next 208.2  slew 124.2  fo 5
   clk_r2_tap        BUFx16f  (134.8,65.1)  out 264.9  in-next 369.2  slew 314.0  fo 21
   clk_r2_branch17   BUFx6f   (147.3,102.1) out 436.7  in-next 440.3  slew  64.4  fo 9

The root net (four arms, 97 to 129 ps of slew) and the group nets were also slower than estimated. Two changes
follow: a tap drives at most 12 branches, so a region with more gets a second tap, and the tree is sized again on
global-route parasitics after global routing, before repair (``CLOCK_TREE_STAGE=grt``). The second step only resizes
cells, and the resized cells' nets are routed again incrementally.

Cloned gates and sign-off
-------------------------

Sign-off's equivalence and structure checks were run on t11's placed netlist (1,418 gates, of them 1,167 clones)
before the flow relied on clones: ``signoff run --only equiv,structure`` on build/eqtrial passed both (equiv 6 of 6,
structure 7 of 7). The first attempt failed to read the netlist, because the script named nets like the buffers that
drive them; nets now end in ``_net``.

.. image:: trial11_clock.png

Tree t11 on run G's placement: the root, arms and groups in black, taps in red, branches in blue, leaf drivers in
green, SRAM feeds in purple. Lines join a driver to each load and do not show the routes.
