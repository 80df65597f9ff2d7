Design review
=============

The plan was read against the requirements by reviewers with no part in it, who worked concrete cases through it and
recomputed its budgets. Each finding below was fixed in the plan before design work started, except R9, which was
kept for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A lookup of ID X that reads its set just before X's fill write reaches the miss queue after X's replays were
       granted, merges into X's entry, and is then answered with a later record of that set or never answered.
     - serious
     - Merging into an entry ends when its write is granted. A replay compares the ID like any read, and a replay
       that misses is a new miss.
     - To be covered by the pipeline model and a bench test of back-to-back fills to one set with a late miss of the
       first ID.
   * - R2
     - Entries held from miss until replay give about 16 cycles per record with four waiters, less than the fill and
       decoder latency, and one record per four cycles cannot hold.
     - serious
     - Entries are freed at the write grant and the waiters are kept in a separate list. The fill latency that the rate
       assumes is specified.
     - To be covered by the fill phase of the sustained workload with four waiters per record.
   * - R3
     - A record written with four waiters holds its bank until its replays end. The next record for another set of
       that bank waits and the rate falls to about 4.75 cycles per record.
     - serious
     - Only a write to the same bank and set waits for pending replays.
     - To be covered by the fill phase of the workload with consecutive records to one bank.
   * - R4
     - The decoder in a 44 x 103 um strip needs 83% local density, where its deepest logic must close at 1.1 GHz.
     - serious
     - The decoder gets the right strip (about 50 x 145 um, about 50% local density), and the miss queue moves to the
       top band.
     - To be covered by the trial placement density map and the decoder region utilization.
   * - R5
     - A crossbar trunk in the centre column needs 1,792 vertical wires where about 1,300 tracks exist.
     - serious
     - No trunk. Each bank group's beats rise over its own macros, and the AND-OR sits beside the lanes.
     - To be covered by the first global route (overflow and congestion of the top band).
   * - R6
     - The planned cells add to 55,500, and with about 12,000 cells added by the flow the 280 x 156 um outline is too
       small for 48% utilization.
     - serious
     - Estimates corrected to about 50,000 logic cells and 12,000 added cells, core about 290 x 161 um, re-derived from
       trial synthesis.
     - To be covered by the trial synthesis cell area and the outline fixed at RTL freeze.
   * - R7
     - A fabric reset alone leaves the core's invalidate toggle out of step and starts a spurious invalidate, a counter
       read just after it returns a torn value, and a core reset during a counter read can end it OKAY with reset data.
     - serious
     - Each reset is synchronized into the other domain and resets both halves of every handshake. Core-backed
       accesses answer ERROR until a handshake has completed.
     - To be covered by bench tests of each reset alone in mid-traffic with an invalidate and a counter read pending.
   * - R8
     - A synchronous reset does not reach a register behind a closed clock gate. ENABLE, miss-queue valid bits or
       ``laneN_rsp_valid`` can survive a reset or stay unknown.
     - serious
     - Every clock-gate enable includes its domain's reset, and valid bits and state flops are never gated.
     - To be covered by the four-state Icarus simulation and the bench resets in mid-traffic.
   * - R9
     - The rotation is not divided by the quaternion norm, so a Q1.15 identity gives a diagonal of 1 - 2\ :sup:`-14`
       and the result differs from the exact inverse.
     - serious as reported
     - Not adopted, because the requirements fix the homogeneous form. The error bound and the zero quaternion case
       are specified.
     - To be covered by the bench and model checks of known rotations against the exact inverse.
   * - R10
     - With ``scan_en`` held constant in both modes, signoff rejects the scan enable and shift-mode hold through the
       clock gates is never timed.
     - minor
     - ``scan_en`` is free and timed as an input in shift mode.
     - To be covered by the early signoff run in both modes.
   * - R11
     - Scan shift writes the SRAMs and leaves the valid flops arbitrary, and functional mode after scan can hit stale
       sets.
     - minor
     - SRAM enables are held off while ``scan_en`` is high, and a core reset is required after scan.
     - To be covered by the scan shift simulation followed by a reset and a lookup.
   * - R12
     - With a synchronized reset, the ready outputs stay high while the logic behind them is already in reset.
     - minor
     - Ready outputs are AND-ed with the negated domain reset.
     - To be covered by a bench assertion that no transfer is accepted in reset.
   * - R13
     - A replay's answer reaches a lane that has no record of its tag, and the hit flag has no wire.
     - minor
     - The beats carry the hit flag, and beat 1 carries the tag.
     - To be covered by a bench test of merged misses from several lanes.
   * - R14
     - Two counter reads take two snapshots, and counting at the banks counts a cold lookup both as a miss and as a
       hit.
     - minor
     - Both counters are sampled at one instant, and each lookup is counted once at its first bank read.
     - To be covered by a bench check of the counters after a known mix.
   * - R15
     - A gated lane output register holds ``laneN_rsp_valid`` high after its clock stops, and a response repeats.
     - minor
     - Valid bits are never gated (R8).
     - To be covered by the bench check that every tag is answered once.
   * - R16
     - With four banks and the set fixed at ``id[7:3]``, consecutive IDs use only half the sets.
     - minor
     - The set is the five ID bits above the bank bits.
     - To be covered by a bench run at four banks if that size is chosen.
   * - R17
     - At four lookups per cycle every bank cycle is used. Fills and replays in the same window lower the rate and
       delay hits past 7 cycles.
     - minor
     - The workload runs in phases (hits, fills, mixed), and a lookup held back by a write or a replay is contention.
     - To be covered by the lookup rate, record rate and hit latency of the workload phases.
   * - R18
     - The SRAM's 50 ps input hold at FF exceeds what a flop beside it provides.
     - minor
     - The SRAM clocks run about 20 ps ahead of their input registers, and the channels keep room for hold buffers.
     - To be covered by hold at FF in the routed runs.
   * - R19
     - Two SRAMs and a 33 um channel fill a 100 um group with no room for halos, and the die was given as the core.
     - minor
     - Groups of 104 um with 2 um halos, and the die is the core plus the power ring.
     - To be covered by the floorplan check of halos, keep-outs and macro orientation.
   * - R20
     - The registers named in the plan add to about 10,000 flops, not 9,000.
     - minor
     - About 10,000 flops in eight chains of about 1,250.
     - To be covered by the scan chain report and the shift simulation.

Second reading
--------------

A second reading of the corrected plan found four more faults. Their fixes are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R21
     - A replay misses while every miss-queue entry is taken. It cannot be rejected to its lane, which dropped the
       lookup when the miss was accepted, so its answer is lost.
     - serious
     - The miss queue keeps the waiter of every replay until the replay hits and never rejects a replay. A replay
       without a free entry takes the next one that is freed.
     - To be covered by the pipeline model and a bench test of replays that miss with the miss queue full.
   * - R22
     - A lane's rejected lookup is reissued, but each entry freed in the meantime goes to a new miss from another lane,
       so the lookup can wait without bound.
     - serious
     - On a rejection the miss queue reserves the next free resources for one lane with rejected lookups, in
       round-robin order, until that lane's lookup is admitted or hits.
     - To be covered by the message model and a bench test of one lane's misses against a stream of misses on the
       other lanes.
   * - R23
     - An AHB access whose address phase falls in the first cycle after ``hresetn`` rises meets a slave still held by
       its synchronized reset and is lost without an error.
     - serious
     - The address phase is captured by flops that the synchronized reset does not hold, and the access is performed,
       with wait states, when the reset ends.
     - To be covered by a bench test of an AHB access in the first cycle after the fabric reset ends.
   * - R24
     - Software reads HITS and then MISSES, each read takes its own snapshot, and the two counts never existed
       together.
     - minor
     - Only a HITS read takes a snapshot, and a MISSES read returns the miss count of that snapshot.
     - To be covered by a bench check of HITS and MISSES read in turn during traffic.
