Interface
=========

Perthite-ITD answers instance lookups from the traversal unit on four independent lanes. Each lookup carries a 24-bit
instance ID and an 8-bit tag, and is answered once, on its own lane, with the tag and the 448-bit inverse transform of
that instance. Instances that are not cached are requested over the fill interface, decoded and written into the cache
before they are answered. An AHB-Lite slave on the fabric clock holds the enable, starts invalidate-all and reads the
hit and miss counters.

Every lane and fill port is synchronous to ``clk``. The AHB ports are synchronous to ``hclk``, which is asynchronous to
``clk``.

Ports
-----

In the table, N is the lane number (0 to 3). Each lane has its own copy of the ``laneN_`` ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``laneN_req_valid``
     - in
     - 1
     - ``clk``
     - Lookup request is valid.
   * - ``laneN_req_id``
     - in
     - 24
     - ``clk``
     - Instance ID to look up.
   * - ``laneN_req_tag``
     - in
     - 8
     - ``clk``
     - Ray-slot tag, returned with the response.
   * - ``laneN_req_ready``
     - out
     - 1
     - ``clk``
     - The lane takes a request in this cycle. Driven from a flop.
   * - ``laneN_rsp_valid``
     - out
     - 1
     - ``clk``
     - A response is present in this cycle. High for one cycle per response.
   * - ``laneN_rsp_tag``
     - out
     - 8
     - ``clk``
     - Tag of the lookup being answered.
   * - ``laneN_rsp_data``
     - out
     - 448
     - ``clk``
     - Inverse transform and attributes (see Response data).
   * - ``fill_req_valid``
     - out
     - 1
     - ``clk``
     - Fill request is valid.
   * - ``fill_req_id``
     - out
     - 24
     - ``clk``
     - Instance ID whose record is requested.
   * - ``fill_req_ready``
     - in
     - 1
     - ``clk``
     - The fill responder takes the request in this cycle.
   * - ``fill_rsp_valid``
     - in
     - 1
     - ``clk``
     - Fill response beat is valid.
   * - ``fill_rsp_format``
     - in
     - 1
     - ``clk``
     - Record format: 0 full (two beats), 1 quantized (one beat).
   * - ``fill_rsp_data``
     - in
     - 256
     - ``clk``
     - Record beat (see Fill records).
   * - ``fill_rsp_ready``
     - out
     - 1
     - ``clk``
     - The block takes the beat in this cycle. Driven from a flop.
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - Byte address. Bits 1 and 0 are ignored.
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type. NONSEQ and SEQ are treated alike, IDLE and BUSY are no access.
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high.
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Ignored. Every access acts on the whole 32-bit register.
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data.
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Previous transfer has completed on the bus.
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Low to insert a wait state.
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR.
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data.
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 909 ps.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``hclk``
     - in
     - 1
     - 
     - Fabric clock, 2.0 ns.
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs, one per chain.

The external delay budgets below apply to every port of an interface in either direction, at the SS corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget outside the block
   * - Lookup request
     - ``laneN_req_*``
     - 360 ps
   * - Lookup response
     - ``laneN_rsp_*``
     - 410 ps
   * - Fill request
     - ``fill_req_*``
     - 360 ps
   * - Fill response
     - ``fill_rsp_*``
     - 450 ps
   * - AHB-Lite
     - ``h*`` except ``hclk`` and ``hresetn``
     - 1.0 ns
   * - Scan, shift mode at 100 MHz
     - every port
     - 3.0 ns

Handshakes
----------

On the lookup request, fill request and fill response interfaces a transfer takes place on a rising edge of ``clk`` at
which valid and ready are both high. A source may raise valid without waiting for ready, and once valid is high it must
stay high, with its payload unchanged, until the transfer. The block keeps this rule on ``fill_req_valid`` and
``fill_req_id``, and requires it of the traversal unit and of the fill responder.

Lookup requests
~~~~~~~~~~~~~~~

Each lane takes at most one lookup per cycle. ``laneN_req_ready`` comes from a flop and never depends on
``laneN_req_valid`` in the same cycle. It is low while the core is in reset, while ENABLE is clear at the core, while an
invalidate-all is pending, and while the lane cannot hold another request because its lookups are held back or its
eight in-flight slots are in use. The four lanes are independent.

A tag identifies a lookup within its lane. The traversal unit must not present a tag on a lane while an earlier lookup
with that tag on the same lane is unanswered. The tag can be used again from the cycle after its response. The block
does not check this rule, and its behaviour is not specified when the rule is broken. Tags on different lanes are
unrelated.

Lookup responses
~~~~~~~~~~~~~~~~

The response interface has no ready, because the traversal unit holds the ray slot that the tag names and takes a
response in any cycle. ``laneN_rsp_valid`` is high for one cycle per response, and ``laneN_rsp_tag`` and
``laneN_rsp_data`` are valid in that cycle only. A lane gives at most one response per cycle.

Every accepted lookup gets exactly one response, on the lane that accepted it, unless a core reset intervenes. Its data
is the decoded record of the requested ID, whether the lookup hit or was filled. Responses of one lane can come in any
order, because a miss is answered after later hits.

Fill requests
~~~~~~~~~~~~~

The block requests a record by ID when a lookup misses and no request of that ID is outstanding. A request stays
outstanding from its transfer until the record returned for it has been written into the cache. At most 16 requests
are outstanding, and never two of the same ID. The same ID can be requested again later, for example after its entry
was evicted or when a lookup missed just before the record was written. The fill responder must answer every request.

Fill responses
~~~~~~~~~~~~~~

The fill responder returns exactly one record per fill request, in the order of the requests. Each record is in either
format, chosen per record:

.. list-table::
   :header-rows: 1

   * - ``fill_rsp_format``
     - Record
     - Beats
   * - 0
     - Full
     - 2, beat 0 first
   * - 1
     - Quantized
     - 1

The two beats of a full record are consecutive transfers on the interface, with no beat of another record between
them. Idle cycles between the beats are allowed. ``fill_rsp_format`` must be the same on both beats.

``fill_rsp_ready`` is low while the decoder is in reset (see Resets) and while no request is waiting for its record,
so a beat offered without a request outstanding is not taken. It can also be low in any other cycle, because the
decoder starts at most one record per four cycles. The fill responder must be reset with the core (see Resets).

The rate of one record per four cycles assumes that the fill responder takes each request as soon as it is offered
and offers its record within 32 cycles of the request transfer, with the two beats of a full record back to back. The
decoder needs at most 24 cycles from the last beat of a record to its write request. Fill latency plus decoder latency
then stays within the 64 cycles that the 16 entries cover at that rate. Longer fill latency lowers the rate but does
not change any response.

The block keeps no coherence with the memory behind the fill interface. After records change there, software must run
invalidate-all before relying on the new values.

AHB-Lite
~~~~~~~~

The slave follows AHB-Lite with single transfers. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are
high. IDLE and BUSY transfers, and transfers without ``hsel``, get a zero wait state OKAY. Bursts are served as a
sequence of single transfers. Every access has zero wait states, except a HITS read, which waits for its counter
snapshot, and an access whose address phase completes while the fabric reset is being released. An ERROR response is
the two-cycle AHB response (``hreadyout`` low, then high, with ``hresp`` high in both cycles).

Response data
-------------

``laneN_rsp_data`` contains the 3x4 matrix M = S\ :sup:`-1` R\ :sup:`T` [I | -t], which takes a world-space point to
object space, as twelve FP32 words in row-major order, followed by the instance attributes. How M is computed from a
record, its error bound and its special values are given in :doc:`decoder`.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0], [63:32], [95:64], [127:96]
     - M00, M01, M02, M03
   * - [159:128], [191:160], [223:192], [255:224]
     - M10, M11, M12, M13
   * - [287:256], [319:288], [351:320], [383:352]
     - M20, M21, M22, M23
   * - [447:384]
     - Attributes, copied from the record

Word k (k = 0 to 11) occupies bits [32k+31:32k].

Fill records
------------

Scales and translations are IEEE 754 binary32 (FP32) or binary16 (FP16). Quaternion components are two's complement
fractions, Q1.15 in the full format and Q1.11 in the quantized format.

Full record, beat 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [31:0], [63:32], [95:64]
     - scale_x, scale_y, scale_z
     - FP32
   * - [111:96], [127:112], [143:128], [159:144]
     - q_w, q_x, q_y, q_z
     - Q1.15
   * - [191:160], [223:192], [255:224]
     - t_x, t_y, t_z
     - FP32

Full record, beat 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - Attributes
   * - [255:64]
     - Ignored

Quantized record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0], [31:16], [47:32]
     - scale_x, scale_y, scale_z
     - FP16
   * - [59:48], [71:60], [83:72], [95:84]
     - q_w, q_x, q_y, q_z
     - Q1.11
   * - [127:96], [159:128], [191:160]
     - t_x, t_y, t_z
     - FP32
   * - [255:192]
     - Attributes
     -

Registers
---------

The registers are 32 bits wide. Bits not listed read 0 and ignore writes. Addresses not listed read 0, ignore writes
and answer OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - read/write
     - 0x0000_0000
     - Bit 0 ENABLE. Lookups are taken only while it is set.
   * - 0x004
     - INVAL
     - write, read
     - 0x0000_0000
     - Writing 1 to bit 0 starts invalidate-all. Bit 0 reads 1 while invalidate-all is pending.
   * - 0x008
     - STATUS
     - read only
     - see text
     - Bit 0 invalidate pending, bit 1 core in reset, bit 2 link up.
   * - 0x010
     - HITS
     - read only
     - 0x0000_0000
     - Takes a new snapshot of both counters and returns its hit count.
   * - 0x014
     - MISSES
     - read only
     - 0x0000_0000
     - Miss count of the snapshot taken by the last HITS read.

Writes to STATUS, HITS and MISSES are ignored and answer OKAY. After a fabric reset STATUS bit 0 and bit 2 are 0 and bit
1 shows the core reset as it is seen in the fabric domain.

ENABLE crosses to the core as a level. ``laneN_req_ready`` follows a change of ENABLE within 5 cycles of ``clk`` after
the ``hclk`` edge that writes the register. ``laneN_req_ready`` also falls within 5 cycles of ``clk`` after the ``hclk``
edge that writes 1 to INVAL.

Link up is set when the counter snapshot handshake between the two domains has completed once since the last reset of
either domain. After either reset the fabric side runs one snapshot handshake by itself, and its completion sets link
up. Its counts are not kept.

A write to INVAL and a read of HITS are core-backed. They answer ERROR while the core is in reset or link up is 0, and
have no effect then. Every other access is answered by the fabric side alone, at any time. A write of 1 to INVAL while
invalidate-all is already pending answers OKAY and has no further effect. A write of 0 has no effect.

Counters
--------

The core counts hits and misses in two 32-bit counters that wrap at 2\ :sup:`32`. Every accepted lookup is counted
exactly once, at its first bank read, as a hit or as a miss. Its reissues and replays are not counted. A lookup that
has been accepted but has not yet been read is in neither count. Invalidate-all does not change the counters, and a
core reset clears them.

A snapshot copies both counters in the same ``clk`` cycle, and the two counts always belong together. Only a HITS read
takes a snapshot. It waits, with ``hreadyout`` low, until the core has returned the copy, at most 8 cycles of ``hclk``,
and returns the hit count. A MISSES read returns the miss count of the last snapshot and never waits. Software must
therefore read HITS first and then MISSES. MISSES keeps the count of the last HITS read across a core reset, and reads 0
after a fabric reset until HITS is read.

Performance
-----------

Cycle 0 of a lookup is the cycle in which its request is valid and ready at the port. A hit without contention has
``laneN_rsp_valid`` high in cycle 7, exactly.

A lookup meets contention when it waits for its bank or for its lane. Its bank can be busy with another access or be
granted to a fill write, a replay or another lane, its lane slot can be taken by a replay of the same lane, and an
earlier lookup of the same lane can still be waiting for its own grant. A lookup held back by a fill write or a replay
is contention, and its latency can then exceed 7 cycles.

A bank takes at most one access every two cycles, and a read and a write take the same time. With eight banks the block
takes four lookups per cycle as long as the four lanes address distinct free banks. For example, the lanes can address
banks 0 to 3 in even cycles and banks 4 to 7 in odd cycles. Peak lookups per cycle is half the bank count.

The decoder completes at most one record per four cycles. The block sustains that rate with up to four waiting lookups
per record while the fill latency stays within the figures given under Fill responses, whether the misses come from
several lanes or from one lane alone with a new ID every cycle. A record whose bank and set are those of a record
written just before it waits for that record's pending replays, so such records lower the rate.

Cache organization
------------------

The cache holds 256 instances in eight banks of 32 direct-mapped sets. The bank of an ID is the XOR of its eight 3-bit
groups (``id[2:0] ^ id[5:3] ^ ... ^ id[23:21]``), and the set is ``id[7:3]``. The full ID is stored and compared, so
two IDs with the same bank and set evict each other but are never confused. Apart from such evictions, entries are
lost only through a core reset or invalidate-all.

Meeting requests
----------------

The table gives the outcome wherever requests can meet on one address or resource. In every case each accepted lookup
is answered exactly once with the record of its own ID.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes address one bank in one cycle
     - One lane is granted, by round-robin among lanes. The other waits in its lane and is granted when the bank is
       next free. Its latency then exceeds 7 cycles. Which lane goes first is free.
   * - Two lanes look up the same ID
     - Both go to the same bank and are granted one after the other. If the ID is missing, both are answered after one
       fill of the ID, unless the later miss is decided after that fill was written (see below).
   * - A lookup and a fill write on one set
     - The write has priority at the bank. A read granted before the write sees the old contents, a read granted after
       it sees the new. A read never sees a partly written entry, because the write and the read both hold the bank for
       two cycles.
   * - A miss and the fill of its ID
     - A miss that is decided before the write of its ID is granted joins that entry and is answered by a replay after
       the write. A miss decided later, such as a named reissue that waited for a free entry, is treated as a first miss
       and sends a new fill request.
   * - A miss that arrives in the cycle its ID's write is granted
     - It is never lost. Whether it joins the replays of that write or sends a new fill request is free.
   * - A replay that misses
     - The lookup keeps its place in the miss queue and is never rejected to its lane. It joins an open entry of its ID,
       or takes a new entry and sends a fill request. With no free entry it takes the next one that is freed, ahead of
       any new miss.
   * - A full miss queue
     - A miss that needs an entry or a waiting slot that is not free is rejected inside the block. Its lane keeps the
       lookup and reissues it ahead of new requests, oldest first. This is seen at the ports only as latency, and as
       ``laneN_req_ready`` low once the lane's eight in-flight slots are in use.
   * - A rejected lookup competing with new misses
     - The lane reissues the lookup until it is admitted. The miss queue names one rejected lookup at a time, in turn
       over the lanes' in-flight slots, so at most 31 others are named first. It keeps room for the named lookup's
       reissue, and rejects another miss of that lane on arrival only when the miss would take that room. The other
       misses of the lane are decided like any miss, so a lane that misses alone is not slowed by the reservation. The
       named lookup's reissue waits inside the block. Meanwhile no other miss can take the last free entry or leave
       fewer than two free waiter slots, except a replay-missed waiter and a miss decided in the cycle in which the
       reissue's bank result arrives. An entry whose write is granted in the cycle of that decision counts as free.
       The reissue is admitted within two cycles of the first cycle in which an entry (counted as free from the cycle
       of its write grant) and a waiter slot are both free. Every rejected lookup is therefore answered, once enough
       fills have been written.
   * - Invalidate-all during traffic
     - ``laneN_req_ready`` falls on every lane. Every lookup accepted before that is answered, from the cache as it was
       or after its fill. When nothing is in flight, all 256 entries are cleared in one cycle, INVAL bit 0 clears, and
       the lanes take lookups again if ENABLE is set. No lookup accepted afterwards hits an entry written before the
       invalidate.
   * - ENABLE cleared during traffic
     - ``laneN_req_ready`` falls on every lane. Lookups and fills in flight complete and the cache keeps its contents.
   * - ENABLE set while invalidate-all is pending
     - The lanes stay stopped until the invalidate has finished.
   * - Lookup presented when ``laneN_req_ready`` falls
     - A request is either taken in a cycle with ready high and answered, or waits. Which cycle is the last to take a
       request after ENABLE is cleared is free, within the 5 cycles given under Registers.
   * - AHB access during a core reset
     - CTRL, STATUS and MISSES are served normally. A write to INVAL and a read of HITS answer ERROR. A HITS read that
       is waiting when the core enters reset ends with ERROR if the core had not yet copied the counters, or with
       OKAY and the count copied before the reset. It never returns a count taken during or after the reset.

Resets
------

Each reset pin enters through a two-stage synchronizer, and the logic behind it is reset synchronously while the
synchronized reset is asserted (the decoder one cycle later, see below). Both clocks must run while either reset is low,
and each reset pin must be held low for at least 8 cycles of ``hclk``. Outside reset, ``hclk`` can be stopped between
AHB transfers while lookups go on, and ``clk`` can be stopped while the lookup and fill interfaces are idle. A HITS read
then waits, and an invalidate-all stays pending, until ``clk`` runs again. A transfer that completes before the
synchronized reset is asserted is discarded with the rest of the state. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone (``rst_n``)
     - Fabric reset alone (``hresetn``)
   * - Lookup ports
     - ``laneN_req_ready`` low from the first cycle of the synchronized reset, ``laneN_rsp_valid`` from the second.
       After the reset, the lanes take lookups again if ENABLE is set.
     - ENABLE clears, and ``laneN_req_ready`` falls once the change reaches the core.
   * - Lookups in flight
     - Cleared. A response can still come in the first cycle of the synchronized reset, and none comes later. The
       traversal unit must be reset with the core or drop them.
     - Completed and answered.
   * - Cache contents
     - Cleared. The SRAMs are not written, but every entry is marked invalid.
     - Kept.
   * - Miss queue and fill interface
     - Cleared. ``fill_req_valid`` low from the second cycle of the synchronized reset, and ``fill_rsp_ready`` low
       while the decoder is in reset. Outstanding
       requests are never answered, and the fill responder must be reset with the core.
     - Fills in flight complete.
   * - Counters
     - Cleared.
     - Kept.
   * - AHB registers
     - Kept. STATUS bit 1 is set, link up clears, and a pending invalidate is dropped.
     - Cleared. ``hreadyout`` high and ``hresp`` low.
   * - Crossing handshakes
     - Both halves reset. The fabric side starts one handshake when the core reset ends.
     - Both halves reset. The fabric side starts one handshake when the fabric reset ends.

An invalidate-all that has already reached the core when a fabric reset arrives either completes or is dropped. Which
one is free, and every later response is correct in both cases.

While ``hresetn`` is low the AHB manager must drive IDLE transfers. An address phase that completes after ``hresetn``
has risen but while the synchronized fabric reset is still asserted is captured by flops that the reset does not hold.
``hreadyout`` stays low in its data phase until the reset ends, and the access is then performed normally. A
core-backed access in that position answers ERROR, because link up is still 0.

A lookup presented in the first cycle after the core reset ends is taken once ``laneN_req_ready`` rises, which needs
ENABLE set and one cycle for the ready flop.

The decoder is reset one cycle later than the rest of the core, from the second cycle of the synchronized core reset
to the first cycle after it. ``fill_rsp_ready`` is low in every cycle of the decoder's reset and in the cycle that
follows. In the first cycle of the synchronized core reset it can still be high, and a beat taken in that cycle is
discarded with the rest of the state, like a beat taken before the reset.

Scan
----

``scan_en`` must be held at 0 in functional operation. In shift mode both clocks run at 100 MHz and the eight chains are
shifted from ``scan_in`` to ``scan_out``. The SRAMs are not written during shift, because their chip and write enables
are held off while ``scan_en`` is high. Shift leaves every flop, the valid bits and AHB registers among them, in an
arbitrary state. A core reset and a fabric reset are therefore required after scan shift and before functional use.
