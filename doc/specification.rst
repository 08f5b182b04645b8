==========================
Dagupan-L2PC specification
==========================

1 Design
========

Dagupan-L2PC is the power-collapse and snoop-routing engine of the GPU's L2
cache. It is built in the ASAP7 PDK for a core clock of 1,066 MHz and lies in a
strip between the eight L2 slices to the north and the GPU interconnect to the
south. The block keeps a duplicate of the tags of each slice, answers coherent
I/O snoops from these duplicates, routes GPU requests to the slice that owns
each line, and moves address regions between slices so that a slice can be
power-gated.

Each slice holds 256 KB in 256 sets of eight ways of 128-byte lines. The data
arrays and main pipeline of each slice sit in the L2 partition directly north
of the strip, and the strip holds its duplicate tags in eight
``fakeram7_256x34`` macros, one per way.

The design is hardened at two levels. The slice partition ``l2pc_part`` is
hardened once and placed eight times, as ``u_part0`` to ``u_part7`` from west
to east, and partition N serves slice N. The top ``l2pc_top`` holds the shared
logic and the eight instances. The top has five jobs:

* it holds the 64-bucket address hash with the old and new binding of each
  bucket,
* it routes four GPU request streams and two ACE snoop ports (AC and CR
  channels, 40-bit address) to the slice that owns the line,
* it tracks up to 32 requests in flight and holds a snoop that conflicts with
  one of them until it drains,
* it sequences the write-back of a region, the rebinding and the gate
  handshake with the chip's power controller,
* it serves the AHB-Lite control port on the fabric clock.

Table 1 summarizes the main figures.

.. table:: Table 1. Main figures

   ==============================  ===========================================
   Item                            Value
   ==============================  ===========================================
   Process                         ASAP7, slow corner SS 0.63 V 100 C
   Core clock                      1,066 MHz (938 ps)
   Fabric clock                    400 MHz (2.5 ns), asynchronous to core
   Scan shift clock                100 MHz on both clocks
   Slices served                   8
   GPU request streams             4, valid/ready
   Snoop ports                     2, ACE AC and CR channels
   Requests tracked                32
   Snoop latency, no contention    10 core cycles (bound 10)
   Tag macros                      64 ``fakeram7_256x34``
   Cells                           about 216,000 (estimate)
   Strip                           100 um high, length derived in section 6.1
   Static IR drop                  at most 3% at 1.25 times the peak power
   ==============================  ===========================================

2 Clocks, resets and modes
==========================

Table 2 gives the clocks, resets and modes. The names are used by the
constraints and the sign-off limits and must not change.

.. table:: Table 2. Clocks, resets and modes

   ===============  ======  ======================================================
   Name             Kind    Definition
   ===============  ======  ======================================================
   ``core_clk``     clock   938 ps in func, 10 ns in shift
   ``fab_clk``      clock   2.5 ns in func, 10 ns in shift, asynchronous to
                            ``core_clk``
   ``core_rst_n``   reset   active low, asynchronous at the pin, synchronized in
                            the core domain
   ``fab_rst_n``    reset   active low, asynchronous at the pin, synchronized in
                            the fabric domain
   ``func``         mode    ``scan_en`` = 0, ``test_mode`` = 0, memory BIST
                            included
   ``shift``        mode    ``scan_en`` = 1, ``test_mode`` = 1
   ===============  ======  ======================================================

No flip-flop has an asynchronous reset, because the kit's scan flip-flops have
none. Each reset pin is sampled by a two-flop synchronizer
(``l2pc_reset_sync``) in its domain, which gives an active-high synchronous
reset. Each domain's synchronized reset is also synchronized into the other
domain. The partitions have no reset synchronizer. They receive ``core_rst``
over their link, registered at each link stage like the other fields, so a
partition enters and leaves reset three core cycles after the top. Words that
a partition sent up before it entered reset can reach the top after a short
core reset has ended there. The top therefore drops the valid fields and
levels of every up link during a core reset and for four cycles after it. A
partition's first word from after its reset arrives five cycles after the
top's reset ends, so no live word is dropped.

A core reset is the reset of the whole L2, so the slices also come out of it
empty. A reset of one domain alone has the effects listed in Table 3.

.. table:: Table 3. Reset of one domain alone

   ===============  ==============================================================
   Reset            Effect
   ===============  ==============================================================
   Core alone       The top's core logic, the partitions and the registers
                    return to their reset values. The binding table returns to
                    bucket b on slice b mod 8, the tracker empties, the credit
                    counters are held at zero and ``pwr_gate_req`` falls, which
                    withdraws any pending gate request. Each partition clears
                    its 256 sets and hands out credits only after the clear and
                    with ``pwr_gate_ack`` low. Both sides of the AHB-Lite
                    crossing are held in reset, and the slave answers every
                    transfer, one in progress included, with an ERROR response
                    and raises no request.
   Fabric alone     The AHB-Lite slave and both sides of the crossing are held
                    in reset. The core keeps routing, and a move or a BIST in
                    progress goes on. The registers keep their values.
                    ``ahb_irq`` is low during the reset and follows the
                    registers again after it.
   ===============  ==============================================================

The crossing resets while either domain is in reset, so no half-finished
access survives a reset of one side. The core reset is held toward the fabric
domain until the fabric domain's synchronized copy has come back to the core,
and the core side of the crossing stays in reset until that copy has fallen
again. A core reset of the minimum length therefore reaches both sides of the
crossing before either acts again.

3 Addresses, bindings and tag entries
=====================================

Addresses are 40 bits and lines are 128 bytes. Table 4 gives the fields of an
address.

.. table:: Table 4. Address fields

   ==========  ==========  ============  ========================================
   Field       Bits of A   Bits of line  Use
   ==========  ==========  ============  ========================================
   offset      A[6:0]      none          ignored
   line        A[39:7]     [32:0]        33-bit line address, bucket hash
   set         A[14:7]     [7:0]         macro address
   tag         A[39:15]    [32:8]        25 bits stored in the tag entry
   ==========  ==========  ============  ========================================

The bucket is a fixed XOR fold of the line address into six bits, computed by
``l2pc_bucket_hash`` in the top and in the partitions::

   bucket = line[5:0] ^ line[11:6] ^ line[17:12] ^ line[23:18]
          ^ line[29:24] ^ {3'b000, line[32:30]}

The binding table holds, for each of the 64 buckets, the slice that owns it now
(``cur``) and the slice that will own it after a move (``next``). Reset binds
bucket b to slice b mod 8 in both fields, so each slice starts with eight
buckets. The move mask M is the set of buckets whose ``cur`` and ``next``
differ.

A duplicate tag entry is a 34-bit macro word. Table 5 gives its layout.

.. table:: Table 5. Tag entry

   ==========  ========  ==========================================================
   Bits        Field     Meaning
   ==========  ========  ==========================================================
   [24:0]      tag       line[32:8]
   [26:25]     state     0 I, 1 S, 2 E, 3 M (M is dirty)
   [33:27]     check     SEC-DED check bits over bits [26:0]
   ==========  ========  ==========================================================

The code is an extended Hamming code over the 27 data bits. Six Hamming bits
are enough because 2^6 = 64 is at least 27 + 6 + 1 = 34, while five are not
(2^5 = 32 is less than 33). One overall parity bit adds double-error detection,
which gives seven check bits. With even overall parity the code of an all-zero
data word is zero, so the all-zero word is a valid invalid entry, and a clear
writes zeros.

A way hits when its corrected entry is valid (state not I), its tag equals the
line's tag and the word has no double error. A single-bit error is corrected in
the lookup, counted, and the corrected word is written back. The write-back is
dropped if a write to the same set and way was issued between the read and the
write-back. A double-bit error is counted, and the lookup treats that way as
holding the line in M when no way truly hits (the lowest such way), so that the
slice resolves the snoop. The CR response then carries its Error bit.

4 Partition ``l2pc_part``
=========================

4.1 Units
---------

The partition keeps the duplicate tags of one slice in eight macros, all
addressed with the same set, so one access reads a whole set. A tag update
writes one way. Table 6 lists the units, one module per file.

.. table:: Table 6. Units of the partition

   ==========================================  ====================================================
   Unit                                        Function
   ==========================================  ====================================================
   ``l2pc_part_link``                          own-link registers, lane 2 registers, credits,
                                               control commands
   ``l2pc_tag_ram`` (x8)                       macro wrapper with the BIST port
   ``l2pc_tag_arbiter``                        one macro access a cycle, in the priority of
                                               Table 8
   ``l2pc_ecc_encode``, ``l2pc_ecc_decode``    SEC-DED over 27 bits
   ``l2pc_lookup``                             read data register, write bypass, correction,
                                               way compare
   ``l2pc_snoop_resp``                         CR response code, forward list, forwards to the
                                               slice
   ``l2pc_update``                             main and CMD update FIFOs from the slice, retire
                                               to the top
   ``l2pc_request_fwd``                        request buffer toward the slice
   ``l2pc_walker``                             flush walker with the move mask
   ``l2pc_wb_queue``                           command queue of ``WB_QUEUE_DEPTH`` entries
   ``l2pc_mbist``                              March C- on the eight macros at once, then a
                                               clear
   ``l2pc_bucket_hash``                        bucket fold, shared with the top
   ``l2pc_clock_gate``, ``l2pc_sync``          wrappers of the ICG cell and of a synchronizer
   ``l2pc_clock_buf``                          clock buffer at each end of a clock lane
   ==========================================  ====================================================

4.2 Tag pipeline
----------------

The tag pipeline has four stages after the link input register. Table 7 gives
them with the edge at which a snoop reaches each register, counted from the
AC handshake at the top (edge 0).

.. table:: Table 7. Tag pipeline

   =====  =======  =================================================================
   Edge   Stage    Action
   =====  =======  =================================================================
   3      link     link input register captures the snoop, request or command
   4      P1       the arbiter drives the macros, which capture the set (and the
                   write data of a write)
   5      P2       read data register captures the eight ways
   6      P3       the ways, with the bypassed writes applied, are corrected and
                   compared, the forward list is checked, and the result is
                   registered
   7      P4       response register, forward push, command pushes, ECC
                   write-back register
   =====  =======  =================================================================

The clock-to-output time of the macro is 218 ps in its Liberty view, or 240 ps
with the 10% derate for a view with only a typical corner. That leaves too
little of the 938 ps period for correction and compare, so the macro output is
registered in P2 and the correction and compare have the whole of P3.

One source has the macros in each cycle. Table 8 gives the priority.

.. table:: Table 8. Macro access priority

   ========  ==================  ================================================
   Priority  Source              Note
   ========  ==================  ================================================
   1         clear or BIST       only while the partition is not ready
   2         snoop               never waits
   3         ECC write-back      one-entry register
   4         main update         REQ, FILL and SNP updates, in arrival order
   5         CMD update          while the CMD FIFO holds two or more, or a
                                 main update (section 4.5) or a listed forward
                                 (section 4.3) waits for it
   6         walker              one set a cycle during a walk
   7         CMD update          otherwise
   ========  ==================  ================================================

A snoop never waits inside the partition. The top sends a partition at most
one snoop a cycle and only against a snoop credit, and a snoop wins the
access. A write issued in cycle t is seen by the reads issued from cycle t+1.
A single CMD answer yields to the walker, so that a sparse walk keeps its rate
of one set a cycle. Once two are queued they pass the walker, so that a dense
walk cannot starve them.

4.3 Snoops and forwards
-----------------------

A snoop that misses is answered at P4 and its snoop credit is returned at the
same time. A snoop that hits, truly or on an uncorrectable way, is answered at
P4 and pushed into the forward list, which sends it to the slice with its set,
way, type and the tag of the snoop. The forward list has eight entries, one per
snoop credit. An entry leaves the list three cycles after the write of its SNP
update is issued, or three cycles after the update leaves its FIFO when it
writes nothing, and its snoop credit is returned then. The delay lets a snoop
that read the set before that write still find the entry. An entry whose
update writes nothing may also wait for walker commands, as described below.
Entries leave in list order.

A tag update accepted before a snoop's P3 edge is seen by the snoop, and one
accepted at that edge or later is not. P3 therefore replaces the entry read
from the macros, way by way, with the newest write that the read did not see.
That is the update accepted at the snoop's P2 edge, else the youngest update
still queued in the main FIFO, or else the write issued in P1 while the snoop
was in P2. The arriving and queued updates are matched against the snoop's set
in P1 and the result is registered at the P2 edge, which keeps P3 short.

The answer to a walker command (CMD) is the one exception. It may wait for the
walker's reads while fewer than two are queued (Table 8), and until it is
written a snoop can still hit the old entry and be forwarded. The slice serves
a forward for a line that it has already let go and answers it with an update
that writes nothing (rule R4 of the protocol model-checking results). Only a
command that the slice accepted before it presented that update can have taken
the line, and the update carries no set or way that counts. When the partition
accepts a SNP update with ``write`` = 0, it therefore takes the number of
commands sent to the slice whose CMD answers have not yet been written (or
have not left their FIFO with ``write`` = 0), whether the slice has presented
them or not. The forward that the update answers stays in the list until that
many CMD answers have been written, and then three cycles more. While a listed
forward waits, the CMD answers pass the walker (Table 8). A later snoop of the
line is answered from the forward's next state until the invalid entry is in
the array, and then from the array, never from the old entry. The wait covers
every earlier command, not only those to the forward's set and way, so it
lasts as long as the slice takes to answer the commands sent before its
update. Without outstanding commands it is zero.

A second snoop to a line can arrive while the first snoop's forward is still in
the list. In P3, a snoop whose set and tag equal those of a listed forward, or
of the snoop in P4 that is about to be listed, uses that forward's next state
and way, the youngest match winning. A forward stops overriding once a REQ or
FILL write to its set and way has been accepted at or after its own snoop's P3
edge, because that write is newer. A snoop that follows an invalidating snoop is therefore
answered as a miss, and one that follows a ReadShared sees the line in S.

4.4 Requests to the slice
-------------------------

Routed requests wait in a request buffer of eight entries, one per request
credit, and leave in order to the slice. A request waits while an older snoop
to the same set is in P1 to P4 or in the forward list, sent or not. The slice
applies a forward that it accepted before a request first. The request credit
is returned when the request moves from the buffer into the register that
drives the slice, so a stalled slice holds nine requests.

4.5 Tag updates and ECC write-back
----------------------------------

Tag updates from the slice are split by kind into two FIFOs of four entries.
The main FIFO takes REQ, FILL and SNP updates and the CMD FIFO takes the
answers to walker commands. Each FIFO is written in its own arrival order, in
the priority of Table 8. ``slc_upd_ready`` comes from a register and is high
only while both FIFOs can take one more update. An update with ``write`` = 1
writes its state and tag into its set and way, with a fresh check code. An
update with ``write`` = 0 writes nothing and takes no access. A REQ update
retires its ticket to the top when it is written or, with ``write`` = 0, when
it leaves the FIFO.

A main update that writes a set and way for which an older CMD answer with
``write`` = 1 is still queued waits until every older CMD answer has been
written. The main update has the higher priority, so without the wait it
would be written first and then overwritten by the older answer. While it
waits, the CMD answers pass the walker.

A single-bit error found by any read is corrected into a one-entry write-back
register, which is written when no snoop takes the access. It is dropped if a
write to the same set and way is issued while it waits. A second correction
found while the register is full is dropped as well, because the next read of
that set will find it again.

4.6 Walker and write-back queue
-------------------------------

WALK first queues a drain command. The walker reads set 0 only when the CMD
answer to that drain has arrived and every main update that arrived before it
has been written. A fill that the slice completed before the walk is then in
the tags when the walker reads its set.

The walker then reads one set in each cycle in which it holds the access
(Table 8). For each valid way whose bucket, computed from its tag and set, is in
the move mask, it pushes a command with ``inv`` = 1. The slice writes a dirty
(M) line back and invalidates it, and invalidates a clean line. Clean lines are
removed too, so that a slice holds no line of a bucket that it does not
own. A way with an uncorrectable error gets a command with ``force`` = 1 and
``inv`` = 1 whatever its bucket, because its tag cannot be trusted. A set whose
commands do not fit in the free space of the queue is read again, which is how
the walker stalls when the queue is full. After set 255 the walker pushes a
second drain command. The slice answers each drain only when every fill and
memory write that it accepted earlier has completed. ``up_walk_busy`` is high
from WALK until the pass is done and the CMD answer of every command, both
drains included, has been written, or has left its FIFO with ``write`` = 0.

The queue has ``WB_QUEUE_DEPTH`` entries (default 24), takes up to eight
pushes a cycle and sends one command a cycle to the slice. Section 10.2 sizes
it.

4.7 Credits, clear and readiness
--------------------------------

A partition is ready when its clear is done, the gate request and acknowledge
of its slice (``dn_gate_req``, ``dn_gate_ack``) are both low and it is not in
reset. When it becomes ready it hands out its eight request credits and eight
snoop credits, one pulse of each kind a cycle. When ``dn_gate_req`` rises it
becomes not ready and forgets the credits that it handed out, and the top holds
its counters for that partition at zero while ``pwr_gate_req`` is high. A
partition clears its 256 sets after a core reset and on a CLEAR command, and is
not ready until the clear ends.

5 Top ``l2pc_top``
==================

5.1 Units
---------

Table 9 lists the units of the top.

.. table:: Table 9. Units of the top

   ========================  =========================================================
   Unit                      Function
   ========================  =========================================================
   ``l2pc_req_port`` (x4)    port register and skid, bucket select, binding
                             lookup, hold
   ``l2pc_req_xbar``         per partition, round robin among the four streams,
                             request credits
   ``l2pc_tracker``          32 entries, eight per stream, allocation, retire,
                             compare against both snoop ports
   ``l2pc_snoop_port`` (x2)  two AC slots and the check stage, owed count,
                             registered CR FIFO
   ``l2pc_snoop_router``     at most one snoop per partition a cycle, snoop credits
   ``l2pc_bind_table``       64 buckets with ``cur`` and ``next``, move mask
                             register
   ``l2pc_sequencer``        move, walk, rebind, gate handshake, clear and BIST
   ``l2pc_regs``             core-domain registers, interrupt sources, error injection
   ``l2pc_ahb_slave``        AHB-Lite slave on ``fab_clk`` with the request and
                             acknowledge crossing to ``l2pc_regs``
   ``l2pc_reset_sync``       one per domain
   ========================  =========================================================

5.2 Request routing
-------------------

A request is captured in its port register, and a skid register behind it
takes one more, so ``reqN_ready`` falls only when a stream has two requests
waiting. The bucket is decoded before the port register, and the owning slice
(``cur``) is read from the binding table in each cycle in which the request
competes. A request released by a rebind is therefore routed by the new
binding. A request is held at its port while its bucket is in the move mask
during steps 2 to 6 of a move, and while a snoop at the tracker compare
targets its line. The stream stalls behind a held request.

A crossbar per partition picks among the four streams by round robin, and
grants only with a request credit of that partition and a free tracker entry
of the stream. The grant allocates the entry, whose 5-bit index becomes the
ticket, and sends the request on the link of that partition with the
identifier {stream, ``reqN_id``}. A request held behind a snoop to its line
still takes part in the round robin. If it wins, it is not sent, the partition
takes no request in that cycle and the round robin moves past its stream. This
costs a cycle of throughput only when a request meets a snoop to its own line,
and it changes no order.

5.3 Tracker
-----------

The tracker has 32 entries of {valid, line}. Stream s allocates only entries
8s to 8s+7, its lowest free one first, so its ticket is {s, slot} and the
grants of one cycle never compete for an entry. An entry is freed when its
partition retires the ticket, which happens once the REQ update from the slice
is written. The slice must present that update within two cycles of accepting
the request, from its tag stage and not at fill. A stream stalls while its
eight entries are in use, whatever the other streams hold. Section 11.1 gives
the resulting rates.

An entry is marked as moving when its bucket is in the move mask at
allocation, or when a binding is written while it is live. Step 3 of a move
waits for the moving entries.

The clock gate of an entry's line register opens from registers alone, for
the entry that its stream would allocate next whenever the stream holds a
request. A free entry can therefore load a line without being allocated, and
the snoop compare must only count valid entries.

5.4 Snoop check and routing
---------------------------

In the cycle after its AC port register each snoop finds its bucket and owner
and is compared with the line of every valid tracker entry. A snoop that
matches waits, and later snoops of its port wait behind it, until no entry
matches. While it waits, the requests to its line are held at their ports, so
only older entries remain to drain. A snoop that passes is sent by the snoop
router against a snoop credit of its partition. The router sends at most one
snoop per partition a cycle, port 0 first when both ports target one partition
in the same cycle and port 1 in the next. A snoop of port 0 keeps the slot of
its partition while it waits, so the snoops of port 1 to that partition wait
as well. A request and a snoop that pass this point in the same cycle are
ordered snoop first, and the request waits one cycle if its line equals the
snoop's. Late in a move the router also holds
every snoop to a partition that loses a bucket (section 5.7).

5.5 Snoop pipeline
------------------

Table 10 gives the path of a snoop with no contention, counted in core clock
edges from the AC handshake. All links have the same number of stages, so
responses return in AC order.

.. table:: Table 10. Snoop pipeline latency

   =====  ========================================================================
   Edge   Stage
   =====  ========================================================================
   0      AC handshake, AC port register
   1      bucket, binding, tracker compare and partition slot done, top link
          register
   2      repeater register (in the top for P2 to P5, in lane 2 of P2, P3, P4
          or P5 for the outer four)
   3      partition link input register
   4      macros capture the set (P1)
   5      read data register (P2)
   6      correction and way compare (P3)
   7      response register (P4)
   8      up repeater register (in the top for P2 to P5, in lane 2 of P2 to P5 for
          the outer four)
   9      CR FIFO register captures the response
   10     ``crvalid``, high since edge 9, is sampled
   =====  ========================================================================

The latency is 10 cycles, at the specification's bound of 10. Requests,
credits, retires and status use the same link stages.

5.6 CR FIFO and owed count
--------------------------

Each snoop port has a CR FIFO of 12 entries. A response is written into the
FIFO at edge 9, and ``crvalid`` and ``crresp`` are driven from its registered
head, so ``crvalid`` rises after edge 9 and is first sampled at edge 10.

The FIFO is not fall-through because of the output budget. The response of P0
or P7 leaves the lane 2 register of P2 or P5, which may be clocked up to the
clock lane mismatch (90 ps) after the top's registers (Table 14). With 60 ps
of clock to output and about 210 ps of wire across P3 or P4 (Table 16), it
reaches the top region about 360 ps after the top's clock. The 470 ps external
delay of the snoop ports leaves 938 - 470 - 30 = 438 ps from the top's clock
to the pin, so a fall-through FIFO would leave about 78 ps for the FIFO
select, the output buffer, the wire to the south edge and OCV, less than the
OCV budget of a hop alone. The register costs the one cycle of margin that the
bound allowed.

A port counts the responses that it owes from the AC handshake to the CR
handshake, and keeps ``acready`` high only while that count is below 12 and
the AC register can take a snoop. Each owed response has a FIFO entry
reserved, so holding ``crready`` low loses no response. At full rate with
``crready`` high a response is owed for 10 cycles, so at most 10 are owed and
the count does not throttle the port.

5.7 Move sequence
-----------------

Software writes ``next`` for the buckets to move and then the move command,
both over AHB-Lite. A move runs the steps below. A move command during a move
or a BIST, and a write to a binding during a move, are refused.

1. Each slice that gains a bucket and is gated is powered up. Its
   ``pwr_gate_req`` falls, and CLEAR goes to its partition in the same link
   word. The sequencer waits for ``pwr_gate_ack`` low and then for that
   partition to report ready.
2. Requests whose bucket is in M are held at their ports. Other requests go on.
3. The sequencer waits until no tracker entry is marked as moving.
4. Each partition whose slice loses a bucket gets the move mask (commands MASK0
   to MASK3) and then WALK. It drains its slice, walks its 256 sets and drains
   the slice again (section 4.6).
5. The sequencer waits until each walking partition reports ``up_walk_busy``
   low, which covers every command's CMD answer and both drains.
6. The router sends no further snoop to a losing partition. Snoops to it wait
   at their port's check, with the later snoops of that port behind them. Once
   the top holds all snoop credits of every losing partition, ``cur`` takes
   ``next`` for all buckets in one cycle, and the held requests and snoops go
   on under the new binding.
7. Each slice that now owns no bucket is gated. Its ``pwr_gate_req`` rises
   once the top holds all snoop credits of its partition and the partition
   reports ``up_walk_busy`` low, and the sequencer waits for ``pwr_gate_ack``.
8. The move ends, ``move_busy`` falls and the ``move_done`` interrupt is set.

Snoops to buckets in M are routed by ``cur`` until step 6. A snoop sent to a
losing partition before step 6 completes at the slice it was sent to, and the
rebind waits for its forward to be answered. A store released by the rebind
therefore cannot reach the new owner ahead of an older snoop to the old one.
The first drain puts a fill that the slice completed before the walk into the
tags ahead of the walker. The second makes sure that no write-back of a moved
line is still on its way to memory when the new owner can first read it.

A level that a partition reports lags the command that changes it by the round
trip of the link, about eight cycles. The sequencer therefore starts every wait
on such a level with sixteen cycles of settling. These are the ready wait of
step 1, the walk wait of step 5, the gate conditions of step 7 (counted from
the rebind) and the wait for a BIST. Without the settling, a walk could be
counted done before the partition had raised ``up_walk_busy``.

5.8 Gating and credits
----------------------

``pwr_gate_req`` resets low, so a core reset withdraws a pending gate request.
While ``pwr_gate_req`` of a slice is high, and during a core reset, the top
holds that partition's request and snoop credit counters at zero. The
partition hands out its credits again only after its clear and once it sees
both ``pwr_gate_req`` and ``pwr_gate_ack`` low. A slice therefore gets no
request or snoop while it is gated or powering up, and no credit is counted
twice across a gate and a later move back. The gate request itself waits for
all snoop credits of the partition (step 7), so no forward is open at a slice
when it is gated.

5.9 Memory BIST
---------------

Memory BIST is started over AHB-Lite for one partition p. It is refused unless
slice p owns no bucket and no move or BIST runs. The partition runs March C-
on its eight macros at once. Each read-write element takes one cycle per
address, because the macro returns the old word on a write, so the six
elements take 6 x 256 = 1,536 cycles. The last element, r0, leaves every word
at zero, which is the encoded invalid entry, so the test also clears the tags
and no separate clear follows. The partition is busy for 1,538 cycles.
The bench's BIST run sees about 1,500 cycles from the command to the result.
The partition reports pass or fail per way, which the top keeps in
``BIST_RESULT``.

6 Floorplan
===========

6.1 Strip and outline
---------------------

The block is a strip about ten times as long as it is tall, between the L2
partitions to the north and the GPU interconnect to the south. Table 11 gives
the floorplan rules and the outline fixed at RTL freeze.

.. table:: Table 11. Floorplan

   ============  ===========================================  ========================
   Item          Rule                                         Frozen outline
   ============  ===========================================  ========================
   Strip         P0 to P3, top region, P4 to P7 in one row,   1,165 um by 100 um
                 100 um high, length from the partition
                 width, the channels and the top region
   Partition     full core height, width from its cells and   131.922 um by 99.36 um
                 macros at 53% utilization                    (core 131.706 um wide)
   Channels      5 um between partitions, 6 um beside the     as the rule
                 top region, 3.5 um at each strip end
                 (limit 12 um)
   Top region    the top's own cells at 60% utilization, in   60.556 um wide
                 the middle
   South ports   within the top region, inside the middle     region 552.2 to 612.8 um,
                 third of the strip                           third 388.3 to 776.7 um
   Orientation   P0 to P3 in R0 with the inner edge east,     as the rule
                 P4 to P7 mirrored (MY)
   Macros        eight per partition in one row along the     as the rule
                 south edge on the outer side, flush with
                 the core edge
   Pin channel   5 um between the two macros of each          as the rule
                 mirrored pair, placement blocked
   ============  ===========================================  ========================

The partition outline follows from its area. Its core holds 366 rows of
0.27 um (98.82 um), and with a margin of one row at top and bottom the
partition stands 99.36 um tall. The core width is the area of the synthesized
cells, with each plain flip-flop counted at the size of its scan twin, plus
that of
the eight macros, divided by 0.53 and by the core height and rounded up to a
whole site. The die adds 0.108 um at each side.

The outline was first sized from the cell estimate. The estimate of 25,000
cells at an average of 0.148 um2 gives 3,700 um2 of cells. A macro is 8.93 um
by 42.0 um, so the eight macros take 8 x 375 = 3,000 um2. At 53% utilization
the core needs (3,700 + 3,000) / 0.53 = 12,640 um2, and over the 99.4 um of
the partition's height its width is 12,640 / 99.4 = 127 um.

The strip length L follows from the partition width W and the top region
width T, rounded up to a whole micron::

   L = 2 x 3.5 + 8 x W + 6 x 5 + 2 x 6 + T

T is the area of the top's own cells at 60% utilization over the 99.36 um of
rows in the strip. At RTL freeze the partition was 131.922 um wide and the
top's cells took 3,568 um2 in LVT and SLVT. That gives
T = 3,568 / (0.60 x 99.36) = 59.9 um and L = 7 + 1,055.4 + 30 + 12 + 59.9 =
1,164.3 um, or 1,165 um. The partitions
are placed from the strip ends inward, so the top region takes the rounding
and is 60.556 um wide.

The outline is fixed from RTL freeze on. The flow takes the partition's core
width (``PART_CORE_WIDTH``) and the strip length (``TOP_STRIP_LENGTH``) from
its configuration, prints the width and length that the synthesized area would
give, and stops if the top's cells would need a longer strip. Table 11a gives
the frozen outline of each level.

.. table:: Table 11a. Frozen outline

   ==========  ========================  ========================  ===============
   Level       Die                       Core                      Utilization
   ==========  ========================  ========================  ===============
   l2pc_part   131.922 um by 99.360 um   131.706 um by 98.820 um   53.0%
   l2pc_top    1,165 um by 100 um        0.216 um to 1,164.784 um  top region 59.3%
               (8 partitions inside)     by 0.27 um to 99.9 um
   ==========  ========================  ========================  ===============

The partition's utilization counts synthesized cells with scan flops in place
of plain ones and the eight macros. The top region's counts the top's own
synthesized cells over its 60.556 um by 99.36 um.

6.2 Macro row
-------------

The macros stand as four mirrored pairs, each pair with its pins facing the
5 um channel between its two macros. A pair is 8.93 + 5 + 8.93 = 22.9 um wide,
so the row takes 91.4 um of the width (127 um in the estimate) and 42 um of
the height. The logic sits north of the macros and beside them toward the
inner edge. The channels block
4 x 5 x 42 = 840 um2 of placement, which leaves the logic region of the
estimate at about 42% density.

6.3 Pins
--------

Table 12 gives the pin sides of the partition. The slice interface pins are
centred below their slice. Link and lane pins on the outer edge lie above the
macro row, because the macros are flush with that edge. The clock pins are
on M6 on the heights shared by both edges, after those of lane 0, with a free
M6 track slot between two clock pins.

.. table:: Table 12. Partition pin sides

   ==============  ========  ======  =====================================================
   Edge            Layers    Pins    Contents
   ==============  ========  ======  =====================================================
   North           M5        184     slice interface, centred below the slice
   Inner           M4, M6    616     own link (121 down, 32 up), ``thru_dn_in`` (363),
                                     ``thru_up_out`` (96), ``core_clk``,
                                     ``thru_clk_in`` (3)
   Outer           M4, M6    462     ``thru_dn_out`` (363), ``thru_up_in`` (96),
                                     ``thru_clk_out`` (3)
   South           none      0       no pins
   ==============  ========  ======  =====================================================

The inner edge has 2,070 M4 tracks and 1,550 M6 tracks, so the 616 pins use one
track in about six. The outer edge above the macros is 57 um high and its 462
pins use about one track in four. In the top region the port registers line
the south edge, the tracker and binding table sit in the middle, and the link
registers face P3 and P4. All 512 south ports (request, snoop, power
controller, AHB-Lite, clocks, resets and scan) lie on M5 within the top
region's span, inside the middle third of the strip, at one pin per two tracks
where they fit.

6.4 Lanes
---------

The top cannot route east-west over a partition, because M7 is vertical and M8
and M9 carry only power. Each partition therefore carries three pass-through
lanes in each direction. Inner lane k+1 leaves as outer lane k at the same
height, so each channel hop is a straight wire and the top connects only to P3
and P4. The lanes are buffered wires, except that inner lane 2 is registered in
both directions in each partition. That register carries the link of the
partition two places outward. Table 13 gives the location of the single
repeater register of each link. The east side mirrors the west.

.. table:: Table 13. Repeater register of each link

   ==========  ============================  ==========================================
   Link of     Repeater, down and up         Partitions crossed, inward first
   ==========  ============================  ==========================================
   P3, P4      top                           none
   P2, P5      top                           P3 or P4
   P1, P6      lane 2 of P3 or P4            P3 or P4 (registered), then P2 or P5
   P0, P7      lane 2 of P2 or P5            P3 or P4, P2 or P5 (registered), then P1
                                             or P6
   ==========  ============================  ==========================================

With these registers no single-cycle path crosses more than one and a half
partitions, and all links have the same latency. The scan fields (``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``) bypass the lane registers and pass
as buffered wires, because the lane registers are scan flip-flops themselves
and would break the chains of the outer partitions in shift mode. These fields
are timed in shift mode at 100 MHz.

Each partition also carries three clock lanes, from ``thru_clk_in[2:0]`` on
its inner edge to ``thru_clk_out[2:0]`` on its outer edge. A clock lane is a
wire with an ``l2pc_clock_buf`` (``BUFx12f``) at each end and no register,
and it steps outward like the data lanes. On the inner edge ``core_clk`` takes
clock slot 0 and ``thru_clk_in[k]`` slot k+1. On the outer edge
``thru_clk_out[k]`` takes slot k, which is the height of the next partition's
``core_clk`` (k = 0) or ``thru_clk_in[k-1]``. The lane buffers are fixed
beside their pins before placement. After global routing each lane's wire is
routed again alone on M5 and M6, because among the other clock nets the global
router gave such a wire detours down to M2 (run ``l2pc_clock_hops``). Lane
inputs that carry nothing, data or clock, are tied low by the top in the
channels (for example ``thru_clk_in[2]`` of P0, P1 and P2).

7 Clocking
==========

``core_clk`` enters at the south edge of the top region. From the root of its
tree the top drives four clocks toward each side: the ``core_clk`` pin of P3
(P4) and the three ``thru_clk_in`` pins of the same partition, each through a
buffer placed beside the pin. The clock lanes of section 6.4 carry three of
these outward. P2 (P5) is clocked through lane 0 of P3 (P4), P1 through lane 1
of P3 and lane 0 of P2, and P0 through lane 2 of P3, lane 1 of P2 and lane 0
of P1. The eight drivers hang on two clock spines, one a side: rows of hops,
each a ``BUFx12f`` whose output wire runs from one end of the top region's
rows to the other, so that a hop's delay, like a lane's, is mostly wire.
Lane 2's driver hangs on the root, lane 1's behind one hop, lane 0's behind
two and the pin of P3 (P4) behind three, so every partition clock passes
three hops of wire, in the top or in the lanes, and the pins stay together
at the fast corner as well as at the slow one. A short chain of buffers
behind each tap trims all eight partition clock pins to one arrival at the
slow corner.

The top's own register tree hangs two hops further along the west spine,
behind a chain of buffers that holds it back until the mean clock arrival at
its registers equals that of the partitions' registers at the slow corner.
The two hops stand for the wire share of the partitions' own trees. A
smaller last stage trims the chain. All nine sets of registers
are then clocked together, and the skew of a link hop or a slice path is the
mismatch of the clock lanes and of the trim.

The macro clock pins hang on the register tree of the partition. ``fab_clk``
clocks only the AHB-Lite slave and its side of the crossing. Clock gates are
instances of ``l2pc_clock_gate`` around ``ICGx1_ASAP7_75t_L`` with the test
enable on ``scan_en``.

Table 14 gives the skew budget, at the slow corner unless a row names the
fast one.

.. table:: Table 14. Clock skew budget

   ====================================================  ==========================
   Item                                                  Budget
   ====================================================  ==========================
   Partition tree, clock pin to registers                85 ps
   Partition clock pins against each other               10 ps
   Top registers against the partitions' register mean   15 ps
   Partition registers against the top's, fast corner    15 ps early, 40 ps late,
                                                         lane mismatch included
   Port registers of one level against their mean        30 ps
   Clock lane mismatch, largest offset across one hop    90 ps
   ====================================================  ==========================

The registered lanes of section 6.4 keep every link at one latency, and no
single-cycle path crosses more than one and a half partitions.

The partition's tree as built is longer than planned. Its registers sit 242 ps
behind the clock pin at the slow corner when the pin is driven ideally, and
280 ps (165 ps at the fast corner) behind a ``BUFx4`` driver. Each ``BUFx12``
stage costs 25 to 45 ps at the slow corner, and 4,200 registers over the
partition take a root, two levels and a leaf, with the clock gates and the
builder's balancing buffers on top (run ``l2pc_part_clock_tree``). The top's
chains are sized from the latency that the partition's views carry, so the
longer tree delays every level alike. It does lengthen the clock paths that
the two ends of a hop do not share, and with them the OCV of Table 16.

8 Power
=======

8.1 Bumps and grid
------------------

Bumps lie on a 50 um grid in two rows, at y = 25 um and 75 um, with VDD and VSS
alternating along each row and between rows. The columns start at x = 25 um
and fill the strip length. The 1,165 um strip holds 23 columns (x = 25 um to
1,125 um) by 2 rows, 46 bumps, 23 of each supply.
Only these bumps feed the IR analysis. Table 15 gives the grid.

.. table:: Table 15. Power grid

   ==========  ======  ====================================================================
   Level       Layer   Use
   ==========  ======  ====================================================================
   Top         M9      landing straps under each bump
   Top         M8      straps along the strip
   Top         M7      straps joined to the partitions' M6 supply pins
   Partition   M6      straps, which are the partition's supply pins
   Partition   M5      straps, which also reach the macros' M4 supply pins
   Partition   M1, M2  standard cell rails
   ==========  ======  ====================================================================

8.2 IR budget
-------------

The specification's limit is 3% static drop per rail at 1.25 times the power of
the peak workload. Static drop is linear in current, so the limit is 3% / 1.25
= 2.4% at the power of the peak workload itself. The drops of the two levels
add, and the 2.4% is shared as 1.6% in the grid and bumps of the top and 0.8%
in the grid of the partition. The peak workload runs all eight walkers while
both snoop ports and all four request streams run at full rate.

The estimate is about 25 mW per partition and 15 mW at the top, 215 mW in all,
or 2.1 W/mm2 over the 0.104 mm2 strip of the last top placement. At 0.7 V, the
supply of the typical corner, this is 307 mA, or about 15 mA on each of its 21
VDD bumps, and the 2.4% is 16.8 mV.

8.3 Tag macro power
-------------------

Each tag macro counts 1.4 mW when it is read every cycle, which is 1.313 pJ per
cycle at 1,066 MHz. The kit's Liberty view gives 1.345 pJ on each rising and
each falling clock edge, or 2 x 1.345 x 1.066 = 2.87 mW, twice the
specification's figure. Across 64 macros the difference is about 94 mW of the
215 mW estimate, so the power run must use the specification's figure. The
power and IR runs read the macro through a copy of its Liberty view that the
flow writes into the build area, with the rise and fall energies of the clock
pin scaled by 1.4 / 2.87 = 0.488, to 0.657 pJ. The timing arcs are unchanged,
the repository keeps only the script that writes the copy, and timing uses the
kit's view. Power and IR figures that rest on the macro model are estimates,
because the model is abstract and has only a typical corner.

9 Timing
========

9.1 Corners and derates
-----------------------

Setup is closed at SS, 0.63 V, 100 C, and hold at the slow and the fast
corner, with 5% OCV derates early and late on cells and nets and 10% on the
macros, whose view has only a typical corner. The clock uncertainty is 30 ps
for setup and 8 ps for hold.

9.2 Link hop budget
-------------------

Table 16 gives the two worst hops at the slow corner. Hop A runs from the up
register of P0 across P1 to the lane 2 register of P2. The down hop from that
register to P0 has the same parts. Hop B runs from the lane 2 register of P2
across P3 to the top's link register.

.. table:: Table 16. Link hop budget (ps)

   ================================================  ======  ======
   Part                                              Hop A   Hop B
   ================================================  ======  ======
   Clock to output and output buffer                 60      60
   Wire and repeaters                                190     210
   Register input and setup                          30      30
   Clock lane mismatch                               90      90
   5% OCV on data and unshared clock paths           90      90
   Uncertainty                                       30      30
   Total                                             490     510
   Slack of 938                                      448     428
   ================================================  ======  ======

The rows are derived as follows.

* The wire of hop A is the 127 um lane of P1 (119 ps), half of P2 (63 um,
  59 ps) and two 5 um channel hops (12 ps), about 200 um of buffered M4 or M6
  at about 0.95 ps/um. That of hop B is half of P2, the 127 um lane of P3, two
  channels and about 20 um in the top, about 220 um.
* Both ends of a hop are clocked from the top's root through chains and lanes
  balanced to one arrival (section 7), so the skew between them is the
  mismatch of the clock lanes, in either direction. Hop B ends at the top's
  registers, which sit at the partitions' mean, and has the same budget.
* The clock paths of the two ends share only the top's root, and each is
  about 520 ps long. OCV in hop A is 5% of the two insertions (52 ps) and of
  the 280 ps data path (14 ps), about 66 ps, budgeted at 90 ps. Hop B comes to
  about 67 ps and has the same budget.

At the fast corner neighbouring partitions may be clocked within the lane
mismatch of each other in either direction. The flow repairs hold at the
launching end of each hop, where the registered outputs carry the mismatch
(section 9.4).

9.3 Port budgets of the top
---------------------------

Table 17 gives the specification's external delays at the top's ports,
counted from the mean clock arrival at the top's registers. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF.

.. table:: Table 17. Port budgets of the top

   ==============================  ===========  ========================================
   Interface                       Clock        External delay, input and output
   ==============================  ===========  ========================================
   Slice N (``slcN_*``)            core_clk     330 ps
   Request streams (``reqN_*``)    core_clk     470 ps
   Snoop ports (``snpN_*``)        core_clk     470 ps
   Power controller (``pwr_*``)    core_clk     420 ps
   AHB-Lite (``ahb_*``)            fab_clk      1.1 ns
   Scan and test mode              chain clock  20% of the period
   ==============================  ===========  ========================================

In shift mode every timed port has 20% of the 10 ns period. In func mode
``scan_en`` and ``test_mode`` are held at 0 by case analysis, which is how the
mode is defined.

9.4 Port budgets of the partition
---------------------------------

The partition's budgets are derived from Table 17 and Table 16 and are counted
from the mean clock arrival at the partition's registers. Table 18 gives them.
The partition's functional SDC carries them as given. The sign-off
configuration carries every row but those of the lanes, and holds every data
lane port to one bound of 0 to 187.6 ps instead, because a lane mixes
registered bits, feed-throughs and scan fields.

.. table:: Table 18. Port budgets of the partition (ps)

   =================================================  =========  =========  ================  ==========
   Port group                                         Input max  Input min  Output max        Output min
   =================================================  =========  =========  ================  ==========
   Slice interface (``slc_*``)                        345        -40        345               -15
   Down link (``dn_*``, ``core_rst``), lane 2 inputs  670        0          none              none
   Up link (``up_*``), from a register                none       none       748               -40
   Lane 2 outputs, from a register                    none       none       590 up, 748 down  -40
   Feed-through lanes 1 and 3                         256        0          334               0
   Scan and test ports in func mode                   187.6      0          187.6             0
   Every port in shift mode                           2,000      0          2,000             0
   Clock lanes (``thru_clk_*``)                       none       none       none              none
   =================================================  =========  =========  ================  ==========

The clock lane ports carry clocks and have no budget. The figures follow from
these steps.

* Slice interface. The 330 ps of Table 17 count from the top's registers.
  These are clocked at the mean of the partitions' registers within 15 ps at
  the slow corner. At the fast corner a partition's registers are clocked no
  more than 15 ps before or 40 ps after the top's, lane mismatch included
  (Table 14). A partition clocked early (15 ps) has that much less time for
  its inputs (345 ps) and must hold its outputs as long (-15 ps). A partition clocked
  late (15 ps slow, 40 ps fast) holds its inputs as long (-40 ps) and has that
  much less time for its outputs (345 ps). Under the forwarded clock the
  output maximum was 625 ps, the 330 ps of Table 17 plus the planned offset
  of P0 and P7 (295 ps).
* Forwarded clock. Each partition used to pass its clock through one buffer
  to the next partition outward, which put the registers of P0 and P7 about
  300 to 430 ps after the top's. At that offset no hold window existed for
  about 200 slice inputs of each copy, and the rest cost about 6,900 delay
  cells a copy (run ``l2pc_part_slice_window``). The clock lanes of section 7
  replaced the forwarded clock for that reason.
* Link. The worst hop runs from P0 up to the lane 2 register of P2, or down
  from it to P0 (Table 16). Clock to output, the lane of P1, and half of P2
  with setup take 60, 119 and 89 ps. The 448 ps of slack are shared over
  these three segments in proportion (a factor of 2.67), which gives 160 ps
  from a launch register to its pin, 318 ps through a lane and 238 ps from a
  pin to a capture register. The channels, the lane mismatch and OCV stay
  outside. A registered input has 160 + 12 + 318 + 90 + 90 = 670 ps, a
  registered output 12 + 318 + 238 + 90 + 90 = 748 ps, a feed-through input
  160 + 6 + 90 = 256 ps and a feed-through output 6 + 238 + 90 = 334 ps. The
  down lane 2 output has 938 - 30 - 160 = 748 ps. The up lane 2 output keeps
  the 318 ps of a lane (938 - 30 - 318 = 590 ps), because its hop crosses only
  P3 or P4 and ends at the top's registers.
* Link hold. At the fast corner neighbouring partitions are clocked within
  the lane mismatch of each other, either way. The launching partition covers
  it: a registered link output changes no sooner than 40 ps after its clock
  (output minimum -40 ps), so a registered input and a feed-through on the
  way have a minimum of 0 ps. A minimum of -40 ps at the inputs instead took
  seven hold buffers on a down link input, about 200 ps of the 238 ps that
  the input has at the slow corner.
* Scan. In func mode the scan and test ports have 20% of the period (Table
  17). In shift mode every timed port has 20% of the 10 ns period, which
  covers a chain of P0 that crosses three lanes and four channels.

9.5 Critical stages and threshold voltages
------------------------------------------

The correction and way compare in P3 and the tracker compare at the top (64
compares of 33 bits) are the critical stages. They may use SLVT cells, which
stay at most 25% of the cells at each level. LVT is the main flavour and gives
the flip-flops and clock buffers.

No timing arc is disabled. The links use credits and registered outputs, so no
ready signal crosses the hierarchy and no handshake forms a combinational
cycle. Breaking such cycles with ``set_disable_timing`` (Workcraft help,
"Cycle analyser") is therefore not needed.

10 Sizes
========

10.1 Cells
----------

Table 19 gives the cell estimate by unit, made before synthesis with a
write-back queue of 16 entries.

.. table:: Table 19. Cell estimate

   ========================================  ===============
   Unit                                      Estimate
   ========================================  ===============
   Write-back queue, 16 entries              6,000
   ECC decoders (x8) and encoder             3,400
   Read data and P3 registers, compare       3,000
   Forward list and response                 2,500
   Request buffer                            2,000
   Link and lane 2 registers                 2,000
   Walker with eight bucket folds            1,500
   Update FIFOs                              1,500
   Memory BIST                               1,000
   Arbiter, clock gates, buffers             2,100
   Partition                                 25,000
   Top                                       16,000
   Whole block (8 partitions and top)        216,000
   ========================================  ===============

The queue, the eight decoders and the pipeline registers lead in the
partition. The tracker's 64 compares of 33 bits and the request crossbar lead
at the top.

Table 20 gives the measured partition sizes. The second row adds 8 queue
entries and the snoop-visibility bypasses of section 4.3 (the match against
queued updates and the write bypass into P3), and it counts the cells after
placement. The top's own cells took 3,505 um2 at the last top placement
(section 6.1), and the whole block is not yet measured.

.. table:: Table 20. Measured partition size

   ===================================  ===============  ======================
   Partition                            Cells            Run
   ===================================  ===============  ======================
   ``WB_QUEUE_DEPTH`` 16, synthesized   20,590           first partition
                                                         synthesis
   ``WB_QUEUE_DEPTH`` 24, placed        about 27,300     ``part_place_q24``
   ===================================  ===============  ======================

10.2 Write-back queue depth
---------------------------

A queue entry holds set, way, tag, ``inv``, ``force`` and ``drain``, 39 bits.
With eight push ports the input of each entry selects among eight sources,
which makes an entry cost about 375 cells, or 6,000 at 16 entries. The depth
must be at least 8, so that the commands of a set with eight moving ways fit in
an empty queue. The queue sends one command a cycle, so a dense set takes eight
cycles to drain whatever the depth. The depth only sets how often the walker
reads a set again. At 8 entries a full set fits only into an empty queue, at
16 the next full set fits while the previous one drains, and at 24 two more
fit.

Any depth from 8 to 24 entries is accepted, and the depth is chosen to fill
the partition outline, which was sized for the estimate of 25,000 cells
(section 6.1). At 16 entries the partition synthesized to 20,590 cells. Each
further entry adds about 375 cells, so 24 entries give about
20,590 + 8 x 375 = 23,600 cells, the nearest to 25,000 within the accepted
range. The default is therefore 24. The snoop-visibility bypasses came after
this choice, and with them the partition holds about 27,300 cells after
placement (Table 20). The outline rule of section 6.1 widens the partition to
match.

11 Throughput and latency
=========================

11.1 Requests
-------------

Table 21 follows one request with no contention, in core clock edges from its
handshake at the request port.

.. table:: Table 21. Request path and tracker entry life

   =====  ================================================================
   Edge   Event
   =====  ================================================================
   0      request handshake, port register
   1      crossbar grant, tracker entry allocated, top link register
   2      repeater register
   3      partition link input register
   4      request buffer
   5      request register to the slice
   6      slice accepts the request
   8      slice's REQ update accepted (two cycles later)
   9      tag written, retire registered on the up link
   10     up repeater register
   11     top frees the tracker entry
   12     the entry can be allocated again
   =====  ================================================================

An entry is held from edge 1 to edge 11 and serves the next request from edge
12, so its life is 11 cycles. Each stream has its own eight entries, so by
Little's law one stream sustains at most 8 / 11 = 0.73 requests a cycle, and
the four streams together 32 / 11 = 2.9, about 3 requests a cycle, against the
4 offered. A stream that
runs alone is held to the same 0.73 a cycle, because it cannot use the entries
of the idle streams. Conflicts in the crossbar allow about the same total. With
four streams spread evenly over eight partitions, the expected number of
distinct partitions in one cycle is 8 x (1 - (7/8)^4) = 3.3. The request
credits do not limit the rate, because a credit spent at edge 1 is back at the
top by about edge 8, and eight credits cover that round trip at one request a
cycle per partition.

11.2 Walk
---------

The walker reads one set in each cycle in which it holds the tag access, and a
pass has 256 sets. The walk measurement places lines of a moving bucket only
in the first and the last set of the pass (sets 0 and 255), with the slice
always ready. The single CMD answer that each command brings yields to the
walker (Table 8), so the pass runs uncontended and the first to the last
command span 256 cycles, inclusive.

A dense pass, with a moving line in every set, is slower. Every read then
yields a command whose CMD answer writes one way, and those writes share the
macros with the reads of the walker. Once two answers are queued they take
the access ahead of the walker, so the pass approaches two cycles a set. The
testbench reports the length of a dense pass as a plain count, not as a
figure.

11.3 Snoops
-----------

A snoop with no contention is answered in 10 cycles (Table 10), at the bound of
10. The snoop check adds no cycle, because the tracker
compare, the binding lookup and the partition slot fit in the cycle between
the AC register and the top link register. A partition's eight snoop credits
return 9 cycles after use on a miss, which sustains 0.9 snoops a cycle into
one partition. The two ports at full rate spread over eight partitions offer
0.25 a cycle to each.

12 Verification
===============

Two Murphi models run before the RTL of the tracker, sequencer and tag
pipeline. The message model has two slices, two buckets and two lines, one
request stream and one snoop port, with moves and gating. The pipeline model
runs the partition's tag pipeline and the top's snoop check cycle by cycle,
with the stalls and bypasses stated here. Their results, what they leave out,
the counterexamples they found and the rules added to close them are given in
the protocol model-checking results.

The top-level testbench is self-checking and is written from this
specification and the interface specification. Table 22 gives the figures
that it and the flow measure.

.. table:: Table 22. Measured figures

   ======================================  ===========  =====================  ==================
   Figure                                  Target       Derived                Measured
   ======================================  ===========  =====================  ==================
   Snoop latency (``test=latency``)        at most 10   10                     not yet measured
   Walk cycles (``test=walk``)             at most 256  256 (section 11.2)     not yet measured
   Requests a cycle (``test=workload``)    none         about 2.9 of 4         not yet measured
   Power at the peak workload              none         215 mW (estimate)      not yet measured
   Static IR drop, top / partition         1.6% / 0.8%  none                   not yet measured
   SLVT share, each level                  at most 25%  none                   not yet measured
   Setup slack, slow corner                at least 0   413 ps on a link hop   not yet measured
   ======================================  ===========  =====================  ==================
