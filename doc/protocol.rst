Lookup, miss and fill protocol
==============================

A lookup is granted a bank slot by ``itd_sched``, reads its bank and either hits
or misses. A miss goes to ``itd_missq``, which either admits it as a waiter or
rejects it back to its lane. Admitted waiters wait for the fill of their ID,
which the decoder turns into a bank write. When the write is granted, every
waiter of that fill is replayed as an ordinary read in its own lane slot, and
its answer leaves through the normal return path with the waiter's tag.

The rules below are the ones that the two Murphi models check. They refine the
protocol rules of the working interface description where that description
left a choice open. Where they change it, the change is marked.

Rules
-----

Scheduling
~~~~~~~~~~

1. Each bank grants at most one access every second cycle. A fill write is
   granted first, then a replay, then a lane request. Replays and lane requests
   share one round-robin pointer per bank.
2. Each lane slot carries one grant per cycle. While lane k's replay
   candidate (``rp_valid``) is set, lane k's own request is not eligible,
   whether or not the replay is granted that cycle. A lane grant therefore never
   depends on another bank's replay grant.
3. A lane keeps a granted lookup in its in-flight list until a hit, an
   ``mq_accept`` or an ``mq_reject`` arrives for it. Rejected lookups are
   reissued ahead of new requests, in the order of their rejections, so a
   lookup that is rejected again goes behind the lane's other rejected lookups.
   Reissuing the oldest lookup first can keep a reserved lookup from ever being
   reissued (case 6).

Misses
~~~~~~

4. A bank result reaches ``itd_missq`` in cycle 5 and a miss is written into
   its lane's input FIFO. One miss a cycle is moved from the FIFO heads into the
   pick register, round robin over the lanes, and decided in the next cycle. The
   lane therefore sees ``mq_accept`` or ``mq_reject`` in cycle 8 at the
   earliest.
5. An arriving miss is rejected without entering its FIFO when the FIFO holds
   two misses and its lane is not picked. While a reservation is held (rule 9),
   another miss of the named lookup's lane is also rejected on arrival when it
   would leave the FIFO full, that is, unless the FIFO is empty after this
   cycle's pick. The named reissue therefore finds room in that FIFO once the
   misses that were there before the name have been decided. These rejects wait
   in a queue of four per lane and leave in cycles without a decision for that
   lane, so a lane never receives two answers in one cycle. An assertion in
   ``itd_missq`` fails a bench run that pushes a reject into a full queue. No
   run holds more than two.
6. A miss merges when an entry of its ID is open in its decision cycle
   (allocated, and its write not granted in an earlier cycle). Otherwise it needs
   a free entry and a free waiter slot. When no entry is free, a new miss may
   take over the entry whose write is granted in its decision cycle, and its
   waiter is not made replay-pending by that grant. A replay-missed waiter waits
   for an entry that is already free. Waiter slots freed in a cycle can be used
   from the next cycle at the earliest.
7. A miss that is decided in the cycle in which its entry's write is granted
   merges, and its waiter slot is written directly as replay-pending. Without
   this the waiter points at a freed entry and is never replayed (case 1).

Reservation (changed)
~~~~~~~~~~~~~~~~~~~~~

8. ``itd_missq`` records every lookup that it rejects, by lane and in-flight
   slot, until that lookup is admitted or hits on a reissue. It needs no
   ``reissue_pending`` input for this.
9. While any lookup is recorded, a reservation names exactly one of them. It is
   chosen by a pointer that rotates over the 32 lane and slot positions, and it
   moves on when the named lookup is admitted or hits. The next name is taken
   from the registered record one cycle after a release.
10. The named reissue (kind REISSUE of the named lane and slot) is not
    rejected for want of an entry or waiter slot. It waits at the head of its
    lane FIFO. A registered flag (``named_waiting``) is set in the cycle after
    its bank result arrives and stays set while it is in the FIFO. While that
    flag is set any other miss merges only if it leaves a free waiter slot, and
    allocates only if it also leaves a free entry, where an entry whose write
    is granted in the same cycle counts as free. A second registered flag
    (``named_go``) is set in the cycle after a free entry or a write grant and a
    free waiter slot are seen with the named reissue at its FIFO head,
    ``named_waiting`` set and no replay-missed waiter. The named reissue is then
    picked ahead of the other FIFO heads and decided in the next cycle, when the
    guard has kept both free.
11. Every recorded lookup is named after at most
    NUM_LANES × INFLIGHT − 1 = 31 other names. Its lane reissues it after at
    most seven other rejected lookups of that lane. It is rejected at most twice
    while named: once if it was picked before it was named, and once if its
    reissue finds its FIFO still holding two misses that arrived before the
    name. Once it waits at its FIFO head, it is admitted within two cycles of
    the first cycle in which an entry is free or a write is granted, unless a
    replay-missed waiter takes that entry first.

Rejecting every other miss of the named lane while a reservation is held also
bounds the wait, but a lane that misses alone then gets one admission per
reissue round trip, and its rate fell to 0.17 to 0.19 records a cycle. Under rule 5
the other misses of that lane keep taking the entries that are freed while the
named reissue is on its way back. Keeping an entry free for the named lookup from
its rejection onwards also bounds the wait, but with every entry in use the kept
entry stays idle for the whole reissue round trip of 8 to 10 cycles. Each entry
has only about 6 cycles of slack at the rated fill latency (allocation, 34
cycles to the decoder's take and 22 to the write grant, against 64), so the
fill phase lost records (0.248 records a cycle). Under rule 10 the kept entry
is idle for at most two cycles. A reservation held per lane, and set only when a
lookup is rejected while none is held, does not bound the wait (case 4). A younger lookup of the reserved
lane can take the freed resource, and after the reservation is released no lane
is reserved until the next rejection, so lookups whose reissue is in flight at
that moment are passed over.

Fills and writes
~~~~~~~~~~~~~~~~

12. An entry sends its fill request in allocation order. A fill response belongs
    to the oldest entry whose request is outstanding and whose response has not
    been taken (``mq_fill_entry``).
13. ``wr_grant`` frees the entry at the end of the grant cycle, and every
    waiter of that entry becomes replay-pending at the same edge. A new miss
    decided in the grant cycle can take the entry over (rule 6). The stale
    entry match of a miss picked in that cycle is then dropped, and it merges
    only if its ID is the new one.
14. ``wr_hold`` is asserted while any waiter of the write's bank and set is
    replay-pending. A replay that has been granted no longer holds the write,
    because a bank serves its accesses in grant order and the replay reads both
    rows of the set before a later write reaches them.
    Writes are granted in fill order, so the next written ID is read from the
    fill order queue and registered before ``wr_valid`` rises, and the hold is
    computed from it and registered. It is asserted for the first two cycles
    after every write grant, while both registers catch up. Because waiters
    become pending only at a write grant, the registered hold is never late,
    and a write that follows its predecessor by three cycles or more can be
    granted in the first cycle of its ``wr_valid``.

Replays
~~~~~~~

15. Each lane has one replay candidate register. One search a cycle runs over
    three cycles: the next lane in turn without a search under way is chosen
    and its replay-pending waiters are masked, leaving out the one offered now,
    the lowest-numbered one is found, and its fields are read out into the
    register. A candidate that is replaced before its grant stays
    replay-pending and is found again. A lane therefore gets a new candidate
    every three cycles. With one search per lane every four cycles, a lane that
    misses alone, one waiter a record, built a backlog of replays, and a write
    held behind a pending replay of its set stopped the decoder for 19 to 25
    cycles. A waiter that becomes pending at a write grant is offered five
    cycles later at the earliest.
16. A replay that hits frees its waiter. Its answer reaches the lane after
    the lane has seen ``mq_accept`` for that lookup.
17. A replay that misses keeps its waiter slot and is marked replay-missed. A
    replay-missed waiter takes the pick register ahead of the FIFO heads and
    holds it until an entry of its ID is open or an entry is free. It waits
    one cycle after it is loaded, while its entry match is formed. While any
    waiter is replay-missed, no other miss may allocate an entry (merges still
    proceed). The reservation does not apply to it.

Invalidate and enable
~~~~~~~~~~~~~~~~~~~~~

18. Invalidate-all drops every ready, waits until no lookup is active in any
    lane, ``itd_missq`` holds no entry, waiter, FIFO entry or pending answer, the
    decoder is idle and the bank pipelines are empty, then clears the valid bits
    in one cycle. A record fetched before the instance data changed can
    therefore never survive the clear.
19. Clearing enable only stops new lookups at the ports.

Models
------

Both models are run by ``make model`` (``scripts/run_models.sh``). Each
verifier is built from Rumur's C output with ``cc -O2 -mcx16 -pthread`` and
run on two threads with a five-minute limit. Fields of idle table slots are
undefined so that they do not multiply the state count.

.. list-table::
   :header-rows: 1

   * - model
     - level
     - size
     - states
     - time
   * - ``model/protocol.m``
     - messages, any interleaving
     - 2 lanes of 2 lookups, 1 bank of 2 sets, 2 entries, 4 waiters, FIFO of 2
     - 979,995
     - 71 s
   * - ``model/pipeline.m``
     - clock cycles, real latencies
     - lane 0 with 2 in-flight slots and lane 1 with 1, 2 banks, 2 entries,
       3 waiters, FIFO of 2
     - 1,268,435
     - 23 s

In both models IDs X and Y share one bank and set, and Z maps elsewhere (the
other set of the same bank in the protocol model, the second bank in the
pipeline model). Lane 0 looks up X or Y, and lane 1 looks up X or Z.

Both models check the following:

* ownership: a lookup waiting in ``itd_missq`` owns exactly one waiter slot, no
  lookup owns two, a waiter keeps its lookup's ID, at most one entry is open per
  ID, and every waiting waiter points at an open entry of its own ID;
* data: every answer carries the record of its own ID (the pipeline model
  tracks which record each SRAM row holds, so a torn or overwritten read
  shows, and the protocol model versions each record so a stale one shows after
  invalidate-all);
* order: fill responses are taken by the oldest requested entry with the
  matching ID, and each write grant frees the oldest decoded entry;
* answers: a hit, accept, reject or replay answer that finds its lookup in the
  wrong state is an error, so no lookup is answered twice.

Protocol model
~~~~~~~~~~~~~~

The protocol model exchanges the messages of the protocol (lookup, bank result,
miss, accept or reject, reissue, reservation, fill request, fill response in
order, decode, write grant, replay, replay miss, invalidate-all and enable) with
no timing at all. The write-grant notification to ``itd_missq`` may lag the bank
write by up to two grants, so the write hold can be late. This is how the model
reaches replays that miss and a replay-missed waiter that finds every entry in
use. A miss is picked and decided in one step, except the named reissue, which
is picked in one step (once a free entry and waiter slot are seen) and decided
in a later one. Other misses may be decided in between, which is where the
guard of rule 10 is needed, and the model asserts that the named reissue is
admitted. Deadlock and livelock freedom are checked as a liveness property: from
every reachable state, a state with every lookup answered and the miss queue
empty can be reached.

It leaves out the following:

* every lane slot is used once per run, so long-running starvation is not
  covered here (the pipeline model covers it);
* bank results and miss answers are delivered in the step that produces them,
  and replays are granted only after their lookup's accept has been delivered
  (rule 16 checks that timing in the pipeline model);
* the record of X changes once, and enable goes on, off and on once.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model advances every unit by one clock per step: the lane input
register, the grant in cycle 1, the grant and bank request registers, row 0 and
row 1 of the SRAM in cycles 3 and 4, the result in cycle 5, the input FIFO,
the pick register, the decision and the answer in cycle 8. A fill write changes row 0 two cycles
after its grant and row 1 one cycle later. The decoder takes a response,
presents the write two cycles later, and because the write hold is asserted in
the first cycle of every write it takes at most one record in four cycles. Fill
latency is free.

Besides the checks above it asserts that two bank accesses never overlap, that a
lane never gets two results or two answers in one cycle, that no write is
granted while a replay of its set is pending, that a named reissue picked
under ``named_go`` is admitted, and that a named lookup is rejected at most
twice while it is named. Together these bound the wait of a named lookup by
its reissue trips and the next freed entry, which the model may withhold. It
also reaches a miss that takes over an entry in its write-grant cycle (rule 6).
Deadlock freedom is checked by a drain step
that can start in any state: from then on no lookups arrive and every fill is
answered at once, and some lookup must be answered, some miss admitted or some
fill decoded or written at least every 10 cycles until everything is idle.

While draining, the pipeline model also requires a named lookup to be answered within 24 cycles of its name
(the worst case reached is 23), and it asserts that no replay misses.

Planted faults are run by ``make model-faults`` (``scripts/run_models.sh --planted``), which reads the list in
``tests/cases/model_faults.txt``. Each fault is a sed edit applied to a copy of its model under ``build/model/planted``,
checked on one thread so that the first error is the same on every run. The run fails if an edit changes nothing, a
model does not build or times out, or the verifier reports no error or another error than the one listed.

.. list-table::
   :header-rows: 1

   * - planted fault
     - model
     - error reported
   * - a replay-missed waiter takes the entry between the named reissue's pick and its decision
     - protocol
     - named reissue picked with a free entry and waiter slot but rejected
   * - guard of rule 10 removed
     - protocol
     - the same
   * - a miss that took over the granted entry is made replay-pending by that grant
     - pipeline
     - an open entry has a waiting waiter
   * - ``named_go`` waits for every waiter slot to be free
     - pipeline
     - named lookup not answered within 24 cycles while draining
   * - named reissue picked like any other FIFO head
     - pipeline
     - named lookup rejected too often
   * - write hold removed
     - pipeline
     - write granted while a replay of its set is pending
   * - every fill write goes to bank 1
     - pipeline
     - no replay misses

At the pipeline model's size no other miss needs a new entry in the cycles between ``named_go`` and the named
reissue's decision, because the other lane's IDs merge into the open entries. For the same reason the pipeline model
never allocates the last free entry under the guard in a write-grant cycle (rule 10). The arrival rule of rule 5 is not
observable at either model's size, since a lane has at most two lookups and its FIFO holds two.

It leaves out the following:

* invalidate-all and enable, which the protocol model covers;
* the search registers of ``itd_missq``. In the RTL a freed waiter slot becomes
  usable one cycle later, a replay candidate is offered three cycles later, a
  replay-missed waiter acts one cycle later, and the next reservation is named
  one cycle later than in the model. Each of these only delays a step that the
  model already allows, and the write hold stays asserted while a replay waits.
  The model sends a reject of an arriving miss in the next cycle and checks that
  it never meets a decision for the same lane, where the RTL would hold it in
  its queue;
* lane 1 has a single in-flight slot, which keeps the model within its time
  limit (with two, it had not finished after 15 million states and five
  minutes). No other miss
  of the named lookup's lane then arrives while the name is held, so rule 5 is
  checked by the protocol model alone, which reaches both of its outcomes;
* ``itd_missq`` registers the three-free-slots flag that rule 10 reads, which
  keeps one more waiter slot free than the rule needs. The model counts the
  free slots of the decision cycle;
* a FIFO-full rejection, which needs one lane to receive misses from two banks
  in consecutive cycles. With one bank for each of the lanes' IDs this is not
  reached at this size.

Cases
-----

The models reached the following cases. Each is a directed testbench test.

1. Merge in the write-grant cycle. Lane 1 misses on X, and the fill answers at
   once. A second lookup of X is timed so that its miss is decided in the cycle
   in which X's write is granted. In the pipeline model (fill response one cycle
   after the request) the second lookup is accepted on lane 0 four cycles after
   the first, and X's write is granted eleven cycles after the first. Both
   lookups must be answered once with X's record. Without rule 7 the second
   waiter is never replayed.
2. Late miss after the write grant. As in case 1, but the second miss reaches
   the miss queue one or two cycles after the grant. It opens a second entry,
   and a second fill request for X leaves the block. Both lookups are answered
   with X's record.
3. Two fills of one set. X and Y share a bank and set. X has two waiters, the
   second merged late as in case 1, and Y's fill follows X's at once. Y's write
   must wait until X's replays have been granted, so every X waiter is answered
   with X's record and no third fill request for X appears. In the protocol
   model, where the hold may lag, Y's record overwrote X first, both replays
   missed, and the waiters had to wait for a free entry behind Y and Z. They
   were answered after a new fill of X.
4. Starvation of a rejected lookup. With the reservation held per lane and set
   only on a rejection, the pipeline model found a rejected lookup overtaken
   three times with three lookups in the system (a 48-cycle trace). With two
   in-flight slots in both lanes, a 36-cycle trace showed lane 1's rejected
   lookup passed by lane 1's younger lookup and then by two new lookups of
   lane 0 while no reservation was held. With rules 8 to 11 the model holds the
   bound.
   At full size the test fills all 16 entries with a fill responder that returns
   one record per four cycles, keeps three lanes issuing new IDs every cycle,
   and sends one new ID on the fourth lane. The testbench allows at most 33
   fill requests for other IDs between that lookup's acceptance and its own
   fill request. Under rule 10 other misses take the entries that are freed
   while a named reissue travels back from its lane, so this count is no longer
   bounded by the number of names alone. The run stays within 33.
5. Replay miss kept. A replay that misses must keep its waiter and be answered
   after a later fill. No port stimulus reaches this with the write hold of
   rule 14. The pipeline model never reached it, and the path is kept as a
   safeguard.
6. Reissue order. In the protocol model a lane held two rejected lookups and the
   reservation named the younger. The lane reissued the older one first every
   time, it was rejected again, and the named lookup was never reissued, so no
   lookup completed. Rules 3 and 5 remove this. The test rejects two lookups of
   one lane while entries are full and checks that both are answered.
