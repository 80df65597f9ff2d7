Specification
=============

Perthite-ITD is the instance transform decoder and cache beside the traversal unit of each ray-tracing core. Four
lanes look up instances by ID and receive the instance's inverse world-to-object matrix and attributes. Records that
miss are fetched over the fill interface, decoded and inverted, written into one of eight SRAM banks, and then
answered. The block is hardened flat in ASAP7 at 1.1 GHz. Its ports, registers and visible behaviour are specified in
:doc:`interface`, the decoder in :doc:`decoder`, and the checked protocol of the miss path in :doc:`protocol`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Unit
     - Module
     - Count
     - Job
   * - Lane front end
     - ``itd_lane``
     - 4
     - Two-entry input skid, bank fold, eight-slot in-flight list, reissue of rejected lookups, beat-0 hold register,
       response output register
   * - Request crossbar
     - ``itd_sched``
     - 1
     - Per-bank grant among the fill write, replays and the four lanes, one grant per lane slot and cycle
   * - Bank
     - ``itd_bank`` around ``itd_sram``
     - 8
     - Request register, 32 valid flops, ID compare on row 0, beat register
   * - Return crossbar
     - ``itd_xbar_ret``
     - 1
     - Eight beat sources onto eight lane-beat buses (beat 0 and beat 1 of each lane), a one-hot AND-OR placed beside
       the lanes
   * - Miss queue
     - ``itd_missq``
     - 1
     - 16 entries, 64 waiters, merge, fill requests in order, write hold, replays, reject and reservation
   * - Decode-and-invert pipeline
     - ``itd_decode``
     - 1
     - Unpack, quaternion products, rotation, reciprocals, twelve output words, one record per four cycles
   * - AHB slave and crossings
     - ``itd_ahb``, ``itd_cdc``
     - 1
     - Registers on ``hclk``, enable, invalidate and counter snapshot across to ``clk``
   * - Wrappers
     - ``itd_sync``, ``itd_clock_gate``, ``itd_sram``
     - many
     - Synchronizers, clock gates (``ICGx1_ASAP7_75t_R``), SRAMs (``fakeram7_64x256``)

The sizes are fixed in ``itd_pkg``. ``NUM_BANKS`` is planned at 8, and 4 is allowed after trial synthesis because the
bank fold needs a power of two. Peak lookups per cycle is half the bank count.

Banks
-----

Each bank is one 64x256 SRAM holding 32 direct-mapped entries in two rows. The bank and set of an ID are defined in
:doc:`interface` (Cache organization). The row address is ``{set, row}``.

.. list-table::
   :header-rows: 1

   * - Row
     - Bits [255:224]
     - Bits [223:0]
   * - 0
     - ``{8'b0, id[23:0]}``
     - Response bits [223:0] (words 0 to 6)
   * - 1
     - 0
     - Response bits [447:224] (words 7 to 11 and the attributes)

Storing the full ID lets the fold be any function of the ID. The valid
bits are flops, and invalidate-all clears all 256 of them in one cycle.

Hit pipeline
------------

Cycle 0 is the cycle in which the request is valid and ready at the port. Each step is registered at the end of its
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Place
     - Work
   * - 0
     - Lane
     - Request taken into the lane skid and input register.
   * - 1
     - Lane to scheduler
     - Bank fold, per-bank arbitration, grant returned to the lane in the same cycle, grant register at the scheduler.
   * - 2
     - Scheduler to bank
     - Request crosses to the bank request register.
   * - 3
     - Bank
     - Row 0 address into the SRAM.
   * - 4
     - Bank
     - Row 0 read, ID compare and valid bit. The beat register takes row 0 with the hit flag, lane, tag, slot, kind and
       waiter. Row 1 address into the SRAM.
   * - 5
     - Return crossbar
     - Beat 0 crosses to the lane's beat-0 hold register. The beat register takes row 1. The bank result is registered
       for the miss queue and the lane.
   * - 6
     - Return crossbar
     - Beat 1 crosses into the lane output register, joined by beat 0 and the tag.
   * - 7
     - Lane
     - ``laneN_rsp_valid`` is high.

A bank is busy for two cycles per access, for reads and writes alike. A lane can receive beat 1 of one lookup and
beat 0 of the next in the same cycle. Each lane therefore has two return buses. Beat 0 carries 224 data bits and the
hit flag (225 bits), and beat 1 adds the tag (233 bits). The return crossbar moves up to 4 x (225 + 233) = 1,832
bits per cycle, and each beat has one cycle to cross the die.

Misses, fills and replays
-------------------------

The miss path follows these rules:

1. The scheduler grants each bank, in priority order, to the fill write, then to replays, then to the lanes in
   round-robin order. It gives one grant per lane slot per cycle. A replay for lane k uses lane k's slot, and lane k's
   own request is not granted in that cycle.
2. A lane keeps every granted lookup in its in-flight list until its outcome is known: a hit, or the miss queue's
   accept or reject. A rejected lookup is reissued by its lane ahead of new requests, oldest first. A lane with no free
   slot issues nothing new. Eight slots cover the time from grant to outcome at one lookup per cycle, and the list
   does not slow a stream of hits.
3. A miss is known at the bank in cycle 4 and reaches the miss queue through a two-deep input FIFO per lane. The miss
   queue processes one miss per cycle. A miss that finds its lane FIFO full is rejected at once. A miss of an ID whose
   entry is open (its write not yet granted) merges and takes only a waiter slot. Any other miss needs an entry and a
   waiter slot, and without them it is rejected. When no entry is free, the entry whose write is granted in the
   decision cycle counts as free, and the miss takes it over at once.
4. The miss queue records every lookup that it rejects, by lane and in-flight slot, until it is admitted or hits on a
   reissue. A reservation names one recorded lookup at a time, chosen by a pointer that rotates over the 32 lane and
   slot positions, and moves on when that lookup is admitted or hits. While a lookup is named, one place of its lane
   FIFO is kept for its reissue. Another miss of that lane is rejected on arrival when it would take the last free
   place, and otherwise enters the FIFO and is decided like any other miss. The named lookup's reissue is not rejected
   for want of an entry or waiter slot. It waits at the head of its lane FIFO, and from the cycle after it arrives
   there until it is picked, no other miss may take the last free entry or leave fewer than two free waiter slots. An
   entry whose write is granted in the decision cycle counts as free for this limit. The named reissue is picked in
   the cycle after a free entry (or a write grant) and a free waiter slot are seen under that guard, and the pick
   stage then decides it like any other miss, merging if an entry of its ID is open in that cycle. It waits for a free
   entry even when it would merge. At all other times misses may use every entry, so the reservation keeps no entry
   idle while the named reissue is on its way back from the lane, even when that lane is the only one missing.

   A rejected lookup is named after at most 31 other names. Once named, it is rejected at most twice more (once if it
   was already past its FIFO when it was named, once if its reissue finds the FIFO still holding two misses that
   arrived before the name). Its reissue is then admitted within two cycles of the first cycle in which a free entry
   (or a write grant) and a free waiter slot are both seen under the guard, unless a replay-missed waiter takes that
   entry first. When the waiter slots are all taken, the first slot frees only after the first replay of the next
   written record hits, about six cycles after its write is granted. A miss decided in the cycle in which the
   reissue's bank result arrives is not yet under the guard and may still take the last free entry.
5. Fill requests leave in allocation order, and each fill response belongs to the oldest entry with a request
   outstanding. After decoding, the decoder requests a write of its bank and set. The write is held (``wr_hold``) while
   any replay of the same bank and set is pending, and writes to other sets go ahead. When the write is
   granted, its entry is freed, its ID can no longer merge, and its waiters become replay-pending.
6. Each replay-pending waiter is offered to the scheduler in its lane's slot, one candidate per lane, driven from
   flops. A lane can be offered a new candidate every three cycles, so its replays keep up with one record per four
   cycles even when every record has a single waiter on that lane. A replay reads and compares the ID like any
   lookup. A replay that hits frees its waiter and is answered through the normal return path with the waiter's tag.
   A replay that misses keeps its waiter and is never rejected to the lane. It merges into an open entry of its ID or
   allocates a new entry. With no free entry it stays replay-missed and takes the next free entry ahead of any new
   miss.

The fill write takes the bank for two consecutive cycles (row 0, then row 1). The write data is broadcast to every
bank, with one register stage in each bank channel.

Sizing
~~~~~~

An entry lives from allocation to its write grant, that is, for the fill latency plus the decoder latency plus a few
cycles of queueing. At one record per four cycles, 16 entries cover 16 x 4 = 64 cycles, which is where the fill
latency assumed in :doc:`interface` (Fill responses) comes from. The 64 waiter slots allow four waiting lookups per
entry.

If entries were held until their replays end, 16 entries would not cover the fill and decoder latency at that rate.
Entries are therefore freed at the write grant, and the waiters are kept in their own list. Only a write to the same
bank and set waits for pending replays. Holding every write to a bank behind its replays would lower the decode rate to
about 4.75 cycles per record when consecutive records go to one bank.

Invalidate and enable
---------------------

Invalidate-all stops new lookups by holding ``laneN_req_ready`` low, lets everything accepted complete (lanes, miss
queue, decoder, writes and replays), clears the 256 valid bits in one cycle, signals done to the fabric side and
resumes. The idle flags of the lanes, the miss queue, the decoder and the bank pipeline decide when everything has
completed.

Clearing ENABLE holds ``laneN_req_ready`` low while everything in flight completes, and the cache keeps its contents.
ENABLE resets to 0.

The hit and miss counters are incremented by up to four per cycle each, from the first bank read of every new lookup
(kind NEW). Reissues and replays are not counted.

Clocks, resets and crossings
----------------------------

``clk`` (909 ps) drives everything but the AHB slave and the fabric halves of the crossings, which run on ``hclk``
(2.0 ns, asynchronous to ``clk``). Every synchronizer is an ``itd_sync`` of two plain flops without reset.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Signal
     - Direction
     - Crossing
   * - ENABLE
     - ``hclk`` to ``clk``
     - Level through a two-stage synchronizer
   * - Invalidate start and done
     - Both ways
     - Toggle request and toggle acknowledge
   * - Counter snapshot
     - Both ways
     - Toggle request. The core copies both counters into a holding register and toggles back, and the fabric side
       then reads the held value, which is stable by then.
   * - Core reset
     - ``clk`` to ``hclk``
     - Level through a two-stage synchronizer (STATUS bit 1, ERROR responses, handshake reset)
   * - Fabric reset
     - ``hclk`` to ``clk``
     - Level through a two-stage synchronizer (handshake reset)

Each reset pin enters through a two-stage synchronizer on its own clock (``core_rst`` on ``clk``, ``fab_rst`` on
``hclk``) and acts synchronously inside its domain, because no ASAP7 scan flop has an asynchronous reset. Both halves
of every handshake are reset when either domain is reset to keep the toggles in step. A fabric reset alone would
otherwise leave the core's copy of the invalidate toggle at 1 and start a spurious invalidate, and a counter read just
after it could take a stale acknowledge.

A core reset alone clears the cache valid bits, the miss queue, the lanes and the decoder. The decoder takes its reset
from a register one cycle behind ``core_rst``. Because ``rst_n`` must be held low for 8 cycles of ``hclk``, the rest
of the core is still in reset in the first cycle of the decoder's reset, and a write request (``wr_valid``) or fill
take (``dec_fill_take``) that the decoder raises in that cycle reaches no unit out of reset. A fabric reset alone
clears the AHB registers. ENABLE falls and the lanes stop once the level reaches the core, while lookups in flight
complete and the cache keeps its contents. The outcome at the ports of each reset alone is given in :doc:`interface`
(Resets).

After either reset the fabric side starts one snapshot handshake by itself. Until a handshake has completed, link up
is 0 and the core-backed accesses (INVAL write, HITS read) answer ERROR. The ready outputs are low from the first
cycle in which the logic behind them is in reset. ``laneN_req_ready`` is AND-ed with the negated ``core_rst``.
``fill_rsp_ready`` is driven from its own flop (``fill_ready_port_n``, stored inverted), so that the output does not
pass through the core reset tree. The flop is cleared by ``core_rst``, one cycle ahead of the decoder's reset, and it
otherwise loads the decoder's ready and stall terms for the next cycle. No synchronizer stage but the last is tapped.

An AHB address phase that completes after ``hresetn`` has risen, while ``fab_rst`` is still asserted, is held by
capture flops that ``fab_rst`` does not hold. Its data phase waits with ``hreadyout`` low until ``fab_rst`` falls.

Clock gating and scan
---------------------

Every register group with an enable is clock-gated through ``itd_clock_gate``: bank beat registers, lane output
registers, decoder stages, miss-queue entries and AHB registers. Every clock-gate enable includes its domain's reset,
so that a synchronous reset reaches the registers behind it. The lanes take it from a local register one cycle behind
the reset tree, which keeps the tree off the gates' enable timing; the registers behind those gates have no reset. Valid bits and state flops, ``laneN_rsp_valid`` among
them, are kept out of clock-gated groups because a stopped clock could hold a valid bit high and repeat a response.
The one exception is the core's 64-bit counter snapshot register, which has no reset and whose gate opens only when a
snapshot is taken. A reset there could change the held pair while the fabric side samples it. The fabric side reads
it only after a completed handshake, and both halves of the handshake are reset with either domain, so no value from
before a reset is ever returned as a new snapshot.

Full scan uses eight chains of equal length (within one flop), stitched by location after global placement. The
``hclk`` registers form one segment behind a lockup latch. No chain ends on the first stage of a synchronizer. In
shift mode both clocks run at 100 MHz, and ``scan_en`` is timed as an input to cover the test pins of the clock gates.
The SRAM chip enable and write enable are held off while ``scan_en`` is high, and shift does not write the SRAMs. A
core reset is required after scan shift, because shift leaves the valid bits in an arbitrary state, and a fabric reset
is required as well for the AHB registers.

Floorplan
---------

The core is a rectangle of about 1.8:1 sized so that cells and macros fill 48% of it, because the return network is
bound by wire rather than by gates. The first estimate uses about 9,900 um\ :sup:`2` of placed cells (logic, port
buffers, hold cells and clock tree) and eight SRAMs of 33.25 x 46.8 = 1,556 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result
   * - Cell and macro area
     - 9,900 + 8 x 1,556
     - 22,350 um\ :sup:`2`
   * - Core area at 48%
     - 22,350 / 0.48
     - 46,560 um\ :sup:`2`
   * - Core at 1.8:1
     - sqrt(46,560 / 1.8) = 160.8
     - about 290 x 161 um
   * - Die
     - core plus a 2 um power ring on each side
     - about 294 x 165 um

These were the plan's first estimates. The trial synthesis (trial 1 in runs/) gave 13,707 um\ :sup:`2` of cells,
15,160 um\ :sup:`2` once the flops are replaced by scan flops, and 12,448 um\ :sup:`2` of SRAM, which sized a first core
of 322.056 x 179.01 um. The RTL of the second round grew to 16,541 um\ :sup:`2` of cells with scan flops (run B,
28,989 um\ :sup:`2` with the SRAMs after scan replacement), so the core holds 28,989 / 0.48 = 60,394 um\ :sup:`2`. At
1.8:1 that is a core of 329.616 x 183.06 um (6,104 sites by 678 rows) and a die of 333.936 x 187.38 um with 2.16 um on
each side for the ring. The regions below keep their x positions from the left edge; the decoder strip widens to
x 240 to 330 and the top band to y 100 to 183.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place (core x, y in um)
     - Contents
   * - Top band
     - y 106 to 161 (y 100 to 183 on the derived core)
     - Lanes 0 to 3 from left to right under their pins, each with its part of the return crossbar, the scheduler at
       the centre, the miss queue between the scheduler and the fill interface, the fill interface under its pins
   * - Left bank group
     - x 0 to 104, y 0 to 100
     - Banks 0 to 3 in two columns of two SRAMs, pins facing a 33 um channel that holds their bank logic
   * - Centre column
     - x 104 to 136, y 0 to 106
     - AHB slave and crossings at the bottom edge, clock entry
   * - Right bank group
     - x 136 to 240, y 0 to 100
     - Banks 4 to 7, as the left group
   * - Right strip
     - x 240 to 290, y 0 to 145 (x 242 to 330, y 0 to 150 on the derived core)
     - Decoder, at about 50% local density

A bank group is 2 x 33.25 + 33 = 99.5 um wide and two SRAMs (93.6 um) high, which leaves room for a 2 um halo around
each macro. The SRAM pins are all on one vertical edge on M4 (the left edge in R0). The macros are placed in R0 or
MY and are not rotated. In each group the left column is MY and the right column R0, which turns every macro's pins
towards the channel. M1 to M4 are blocked over a macro, and M5 to M7 are free.

Each bank's beats rise straight over its own group on M5 and M7 to the top band, where the AND-OR of the return
crossbar sits beside the lanes. The centre column carries no crossbar trunk, because the 1,792 vertical wires of a
trunk would not fit the 1,167 M5 and M7 tracks of its 32 um width.

Bisection
~~~~~~~~~

About 2,400 wires cross the middle of the die from left to right. Of these, 1,832 are the beats of the far lanes (two
lanes each way, 225 + 233 bits per lane), and the rest are the write broadcast, bank requests and results, and misses.
They run on M4 and M6 in the top band and on M6 over the macros. The top band (55 um) gives 1,146 M4 tracks at 48 nm
and 859 M6 tracks at 64 nm, and the macro rows (100 um) give 1,562 M6 tracks, about 3,300 in all after the straps.
This bisection sets the utilization, and it is judged at the first global route.

Pins
----

All lane and fill ports sit on the top edge on M5 and M7, in this order from left to right: lane 0 request, lane 0
response, lanes 1 to 3 alike, fill request, fill response. Within an interface the signals follow the port table of
:doc:`interface`, and buses run from bit 0 upward. A lane has 34 request and 457 response pins (491), and the fill
interfaces have 26 and 259 (285), so the top edge carries 4 x 491 + 285 = 2,249 pins. Spread evenly over 289 um they
are 0.128 um apart. A lane takes about 63 um and the fill interfaces about 37 um. With the pins alternating between
M5 and M7, each layer carries a pin every 0.26 um.

AHB, clocks, resets and scan sit on the bottom edge, the AHB pins and clocks below the centre column.

Clock distribution
------------------

The clock trees are built by ``flow/clock_tree.py`` on the placed database, in place of the tree builder's stock
structure. Sinks are found by query from each clock port: registers, clock gates with the registers behind them, and
SRAM clock pins. ``clk`` has about 20,650 register sinks, 251 clock gates in the RTL (18,671 registers behind them)
and eight SRAMs. ``hclk`` has 92 registers, 64 of them behind one gate.

Every register is reached through the same number of stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Placement
   * - root
     - one buffer
     - above the clock pin at the bottom edge
   * - arm
     - one repeater for each group of four regions
     - on the line from the root to its group, in a free row
   * - group
     - one buffer for each group, driving its four taps
     - at the centre of its taps
   * - tap
     - one buffer for every 12 branches of each of 16 regions of equal sink count
     - at the centre of its branches
   * - branch
     - one buffer for every 8 leaf drivers within 60 um
     - at the centre of its leaf drivers
   * - leaf
     - a clock gate, or a buffer for ungated registers, for every 24 registers within 40 um
     - at the centre of its registers

The regions come from median cuts of the sinks across the longer side of each part. A clock gate drives its own
registers, with no buffer between, so each RTL gate is cloned once for every leaf group of its registers. A clone
keeps the gate's enable and test-enable nets, and the RTL gate itself keeps its largest group. Ungated registers get
a leaf buffer at the same stage, so that gated and ungated registers see the same structure. Each SRAM clock has a
buffer of its own in the channel beside its pin, fed from a branch of its region.

The tree is then balanced on placement estimates, with clock wires at the resistance of M5, and after global
routing it is sized again on global-route parasitics (``CLOCK_TREE_STAGE=grt``), because the routed nets of the
upper levels are slower than their estimates. The second pass only resizes cells. Each level is sized from
a table built by giving all of its cells each size in turn: leaf drivers to a common stage delay within 70 ps of slew
at the register and clock-gate pins (SS), branches to a common stage delay, groups and taps to the latest region (an early group or
tap gets a padding buffer ahead of it, sized to match), and finally branches and leaf drivers to the common arrival.
The SRAM feeds are sized to clock their SRAMs about 20 ps ahead of the registers. Every tree is judged at global route
by ``make clock-tree``:

.. list-table::
   :header-rows: 1

   * - Figure, at global route, SS unless stated
     - Limit
   * - insertion delay, clock pin to any register or SRAM clock pin
     - 350 ps
   * - skew among all ``clk`` registers, gated and ungated
     - 50 ps
   * - port-register skew, each interface group, from the mean arrival
     - 45.5 ps
   * - a clock gate's output ahead of its latest register
     - 30 ps
   * - slew at every register clock pin, TT
     - 60 ps

Arrivals are taken midway between the early and the late arrival, so the 5% derates cancel. Clock nets are routed on
M4 to M7 at default width and spacing. Skew is also held to 50 ps at FF, and slew is read at clock-gate and SRAM
clock pins as well as at registers. On run J (runs/trial12.rst) the routed tree gave 372.8 ps of insertion, 68.8 ps
of skew at SS and 57.0 ps at FF, 84.8 ps of slew at six clock-gate pins at TT, a gate lead of 12.4 ps and port-register skew within 31.0 ps
of the mean. Insertion, skew and slew miss their limits.

Power grid and IR drop
----------------------

The rails are on M1 and M2. Straps on M5 and M6 run across the core and over each SRAM to its M4 supply pins, and a
dense mesh on M8 and M9, which carry no signals, holds the block's supply pins. M7 is left to signals apart from via
stacks, and the straps stop short of the top-edge pins. Every M5 strap is kept at least 1 um from the sides of every
SRAM, because wires that leave M4 at a macro climb to M5 and M6 within about a micron of it, where the M6 pads of the
M5 to M8 via stacks would block them. Widths and pitches are given in :doc:`integration` (Power).

Static drop must stay within 2% on each rail. It is judged with 2 mW for each SRAM (an estimate, because the SRAM model
has a typical corner only), fed at the bump sites that the integration notes give. The block is flat, and the
whole limit belongs to its own grid.

Timing
------

Every register-to-register path on ``clk`` has 909 ps at SS, 0.63 V, 100 C, less 30 ps setup uncertainty and a 5%
late derate. Hold is checked at SS and FF with 8 ps uncertainty. ``hclk`` has 2.0 ns with 60 ps
setup uncertainty. The port budgets are given in :doc:`interface` (Ports), and the time left inside the block follows
from them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Path
     - Derivation
     - Time inside the block
   * - Lane request pin to register
     - 909 - 360 - 30
     - 519 ps, so lane input registers sit under their pins
   * - Lane response register to pin
     - 909 - 410 - 30
     - 469 ps clock to pin, so output registers sit under their pins
   * - Fill request, both directions
     - 909 - 360 - 30
     - 519 ps
   * - Fill response, both directions
     - 909 - 450 - 30
     - 429 ps
   * - AHB, both directions
     - 2,000 - 1,000 - 60
     - 940 ps
   * - SRAM clock to output
     - 218 ps in the typical view, plus 10%
     - about 240 ps (estimate)
   * - Cycle 4, SRAM output to beat register
     - 909 - 240 - 30
     - about 640 ps for the ID compare and beat register, before derate (estimate)

The SRAM model has a typical corner only, so every figure that uses it is an estimate. Its inputs need 50 ps of hold,
more than a flop beside the SRAM provides at FF, which leaves about -15 ps on the address, control and data pins. The
SRAM
clocks are therefore placed about 20 ps ahead of their input registers, which cycle 3 can afford, and the channels
keep room for a hold buffer on each SRAM input pin.

Each beat of the return crossbar has one full cycle from the beat register to the lane register. The longest run is
from the right bank group to lane 0 at the top left. These paths are bound by wire and are the first to check after
global route.

Vt use
------

LVT cells are used without restriction. SLVT cells are limited to 35% of all cells. The deepest logic is the decoder's
translation term, a three-term dot product scaled by a reciprocal, and it is pipelined so that no stage needs SLVT
beyond the cap.

Estimates
---------

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
   * - Decoder
     - 20,000 cells
   * - Return crossbar
     - 13,000 cells
   * - Banks
     - 5,500 cells
   * - Lanes
     - 5,500 cells
   * - Scheduler and miss queue
     - 5,000 cells
   * - AHB slave and crossings
     - 1,000 cells
   * - Logic in all
     - about 50,000 cells
   * - Added by the flow (a buffer at each of about 2,350 switching ports, scan-shift and SRAM hold cells, clock tree)
     - about 12,000 cells
   * - Flops
     - about 10,000, so eight chains of about 1,250
