Trial 2 clock tree: first look after the tree
=============================================

The clock-tree stage (``make redo-cts``, six threads) was run twice on trial 2's placement to judge the tree
scripts before routing is attempted. Both runs were stopped during the post-tree timing repair. Figures are at SS
with estimated parasitics and propagated clocks, as the repair reported them.

First run
---------

The repair started at WNS -1,088 ps with 9,182 failing endpoints (TNS -675 ns), led by::

    0* | ... | -1087.676 | -675094.2 | -1854507.5 | 9182 | ahb.cdc.capture_gate.icg/SE

The flow SDC timed scan_en, which fans out to every scan flop and clock gate, at the 909 ps core period. It now
gives scan_en's setup the 10 ns of one shift cycle (the shift mode's SDC times it at sign-off) and keeps its hold
check. The same run showed that the SRAM clock script had hung six of the eight SRAM clock pins beside write-data
registers behind the write clock gate, which would stop the SRAM clock between writes. Only the SRAM's own ungated
tree now qualifies.

Second run
----------

With both fixes the repair started at WNS -278 ps and TNS -46 ns with 784 failing endpoints, and had reached
-190 ps when it was stopped. The worst endpoints were trial 2's miss-queue fill-ID path, which the later RTL cuts,
and a lane skid clock-gate enable. The SRAMs' input registers all sit behind clock gates of their own, so every SRAM
clock fell back to the nearest buffer of the ungated tree; banks 4 to 7 were hung near the root, which clocks them
early. Hold at FF and the SRAM hold margin (design-review R18) were not read. The SRAM clock placement is the next
thing to design before routing.
