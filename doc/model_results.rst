===============================
Protocol model-checking results
===============================

1. Models
=========

The routing, snoop and move protocol and the partition's tag pipeline were
checked with two Murphi models before the RTL of the tracker, sequencer and tag
pipeline was written. Both run with rumur under ``make model`` (``models/run.sh``),
outside CI. The script generates each verifier, compiles it with
``cc -std=c11 -O2 -mcx16``, and runs it with four threads under a limit of
300 seconds. A missing tool, a failed compile, an error trace or the time limit
fails the run.

The models are listed in the table below.

======================  ================================================================
Model                   Contents
======================  ================================================================
``l2pc_messages.m``     routing, tracker, snoop check and router, partition lookup with
                        the forward-list override, forward list, update channel, walker
                        and command queue, sequencer steps 1 to 8, gate handshake,
                        request and snoop credits, the slice with its array, eviction
                        buffer and fill, and memory
``l2pc_pipeline.m``     the top's check stage and tracker, the link, the partition's
                        link input register, request buffer, P1 arbiter (snoop, ECC
                        write-back, tag update), P2, P3 with correction, compare and
                        forward-list override, P4 and the CR FIFO, cycle by cycle
======================  ================================================================

2. Message model
================

2.1 Size
--------

The model is at the smallest size at which a request, a snoop, a walker command
and a move meet on one set. Every channel is an ordered queue, and a lookup or a
tag write is one atomic step. Data is abstracted to one bit per copy that says
whether the copy holds the newest version.

The sizes are given in the table below.

==============================  =====================================================
Item                            Size
==============================  =====================================================
Slices and partitions           2
Buckets and lines               2, line n in bucket n, both in one set
Ways per slice                  1 (a second line evicts the first)
Moves                           bucket 0 moves between the slices, bucket 1 stays
Request stream                  1, read or write, either line
Tracker entries                 1
Request credits per partition   1
Snoop port                      1, one snoop owed, ReadShared, CleanInvalid and
                                MakeInvalid, to line 0
Snoop credits (forward list)    2 per partition
Link and update queues          1 entry each
Walker command queue            1 entry
Eviction buffer                 1 entry per slice
Fills outstanding               1 per slice
==============================  =====================================================

2.2 Properties
--------------

Every message that arrives in a state that does not expect it stops the run
with an error, for example a SNP update with no sent forward, a CMD update with
no command, a retire with no tracker entry, a credit beyond the depth, or a
request, snoop or command reaching a gated slice or a partition that is not
ready. The other checks are listed in the table below.

=====================  ==========================================================================
Kind                   Check
=====================  ==========================================================================
Ownership              a slice holds a line only if it owns the line's bucket
Ownership              with no update or fill pending, the duplicate equals the slice's way
Ownership              a slice is gated only when it holds no line, buffer entry or fill
Data                   a not-held answer is given only while memory holds the newest version or
                       a dirty copy of it is in an eviction buffer on its way to memory
Data                   a response that promises data gets data, and the data is the newest
Data                   a response that passes dirty data also transfers it
Data                   the newest version of every line exists somewhere
Deadlock               after the GPU, the snoop master and software stop at any point, the system
                       drains to quiet (stuttering check)
=====================  ==========================================================================

2.3 What it leaves out
----------------------

Response order is not checked here, because a message model has no latency. A
lookup is atomic, so the stages P1 to P4 and their hazards are covered by the
pipeline model instead. ReadOnce, ReadClean, ReadNotSharedDirty, ReadUnique and
CleanShared are left out, since each behaves like one of the three kinds that
are kept. Snoops to line 1 were removed to bring the run under the time limit.
ECC errors, BIST, core and fabric resets and the AHB-Lite path are not modelled.
The rumur liveness proof did not finish at this size, so deadlock freedom rests
on the stuttering check after traffic stops. That check does not rule out a
cycle in which one stream starves while others progress.

3. Pipeline model
=================

3.1 Size
--------

The model advances every register once per rule firing. Each firing chooses the
inputs of one cycle: a new snoop (none, ReadShared or MakeInvalid, either line),
a new request (none or a store to either line) and a single-bit error on way 0.
The slice answers a forward or a request in the cycle that it accepts it.

The sizes are given in the table below.

==============================  =====================================================
Item                            Size
==============================  =====================================================
Sets and ways                   1 set, 2 ways, line n always in way n
Snoops owed and CR FIFO         2
Snoop credits (forward list)    2
Tracker entries                 2
Request buffer and credits      1
Update FIFO                     2
ECC write-back register         1
Link                            top check stage, one link register, link input
                                register, one up register (P4 to the CR FIFO)
==============================  =====================================================

3.2 Properties
--------------

The checks are listed in the table below.

=====================  ==========================================================================
Kind                   Check
=====================  ==========================================================================
Order                  responses enter the CR FIFO in AC order
Data                   the state a snoop is answered with equals the slice's state with every
                       older forward applied
Data                   an ECC write-back never writes a value older than the last tag update of
                       its way
Order                  a request reaches the slice only after every older snoop's forward
Deadlock               a snoop waits at the tracker check for at most 10 cycles
Credits                the forward list and the request buffer never overflow
=====================  ==========================================================================

3.3 What it leaves out
----------------------

The walker, CLEAR, BIST, double-bit errors and FILL updates are not modelled. A
request to an invalid way installs the line in M through its REQ update. The
top link register and the repeater are folded into one register, which is the
same for requests and snoops and so keeps their order. Errors are injected on
way 0 only, to keep the run under the time limit.

4. Run results
==============

The table below gives the run of ``models/run.sh`` with four threads per model,
the models run one after the other.

======================  ===========  ==============  ========  ========
Model                   States       Rules fired     Time      Result
======================  ===========  ==============  ========  ========
``l2pc_messages.m``     8,508,990    39,949,003      46 s      no error
``l2pc_pipeline.m``     3,620,245    108,607,350     112 s     no error
======================  ===========  ==============  ========  ========

The pipeline model carries a constant ``MUTATION`` that removes one rule. Each
mutant was run once to show that its check fails. They are listed in the table
below.

==========  =====================================  ===============================================  ======
Mutation    Rule removed                           Result                                           Cycles
==========  =====================================  ===============================================  ======
1           drop of the ECC write-back after a     ECC write-back overwrites a newer update         8
            write to its way
2           hold of requests to a waiting          snoop waits at the tracker without bound         13
            snoop's line
3           request wait on an older snoop         request reached the slice before an older snoop  6
4           write bypass into P3 (rule R6)         snoop answer disagrees with the slice            8
==========  =====================================  ===============================================  ======

5. Counterexamples
==================

Every counterexample below was found on the design as first stated, and each
is written as a case that the testbench can reproduce. The rules that close
them are given in section 6.

5.1 Store miss visible before its FILL update (message model)
-------------------------------------------------------------

A store to line L misses in slice 0, and its REQ update (write=0) retires the
ticket. A ReadShared to L then passes the tracker check. The fill arrives, and
the slice applies the store (M) before its FILL update is written. The lookup
answers not held while memory is stale. This is a design fault, closed by R1.
Bench case: store miss to L, ReadShared to L issued after the retire, slice
model holding the FILL update several cycles after the fill, expect a hit
answer once the FILL update has been accepted.

5.2 PassDirty without DataTransfer (message model)
--------------------------------------------------

A CleanInvalid hits a line in M. The response table gave PassDirty=1 and
DataTransfer=0, so the master took responsibility for dirty data that it never
received, and the slice invalidated the line. The same holds for CleanShared.
This is a fault in the response table, closed by R2. Bench case: CleanInvalid
and CleanShared to a line in M, expect crresp 5'b10101 and 5'b11101 with data
from the slice.

5.3 Snoop in flight to a partition that is gated (message model)
----------------------------------------------------------------

A snoop to a moving bucket is sent to its old owner, slice 1. The walk ends,
step 6 rebinds and step 7 raises ``pwr_gate_req[1]`` while the snoop is still
on the link, so it reaches a partition that is not ready. A second trace of the
same cause releases a held store to the new owner at step 6, which fills and
writes the line while an older ReadShared to it is still on its way to the old
owner, and the old owner answers not held with memory stale. This is a design
fault, closed by R3. Bench case: a move of one bucket with snoops to that bucket
issued in the cycles around the end of the walk and a store to the same line
held at its port.

5.4 Walker invalidate ahead of an older forward (message model)
---------------------------------------------------------------

Slice 1 holds line L in E. A ReadShared to L hits and is forwarded, and the CR
promises data. The walker's invalidate of L reaches the slice first, so the
forward finds no line and the master waits for data that no one sends. The same
gap opens when a victim leaves the slice before a forward that names it. This
is a design fault, closed by R4. Bench case: a move of L's bucket with a
ReadShared to L in the cycle the walker reads L's set, slice model accepting
``slc_wb`` before ``slc_snp``.

5.5 Fill accepted before the walk lands behind the walker (message model)
-------------------------------------------------------------------------

A read of line L in a moving bucket misses in the losing slice before step 2,
and its REQ update retires the ticket, so step 3 passes. The walker reads the
set while the fill is still outstanding and finds nothing to flush. The fill
then installs L, the closing drain waits for it and is answered, and step 6
rebinds with L still in the losing slice. This is a design fault, closed by R5.
Bench case: a read miss to a moving bucket just before the move command, with
a fill delay longer than the walk.

5.6 Forward retired before a later snoop reaches P3 (pipeline model)
--------------------------------------------------------------------

Two ReadShared snoops to one line in E arrive two cycles apart. The first is
forwarded, and the slice answers at once. Its SNP update (S) is written in P1
in the cycle when the second snoop is in P2, and the forward leaves the list.
The second snoop read the array before that write, so P3 finds no listed
forward and answers from stale data (E, WasUnique). With a MakeInvalid first,
the second snoop is answered held after the line was invalidated. This is a
design fault, closed by R6. Bench case: ReadShared then ReadShared (or
MakeInvalid then ReadShared) to one line two cycles apart, with the slice model
answering forwards in the cycle after it accepts them.

6. Rules added to the design
============================

The rules below close the counterexamples of section 5. They bind the RTL and
the testbench's slice model.

====  ==========================================================================  ========
Rule  Statement                                                                   Closes
====  ==========================================================================  ========
R1    The slice installs a filled line, applies the request's write to it and     5.1
      releases the victim at the FILL handshake, not before. A REQ, FILL or
      SNP update accepted before a snoop's P3 edge is visible to that snoop.
      P3 compares the snoop with the updates in the main FIFO and the update
      accepted at its P2 edge (youngest wins) and with the write of R6.
R2    DataTransfer is 1 whenever PassDirty is 1, so CleanShared and CleanInvalid  5.2
      that hit a line in M return crresp with DataTransfer=1, and the slice
      sends the data.
R3    After step 5, the router sends no snoop to a partition that loses a         5.3
      bucket, and step 6 waits until the top holds all of that partition's
      snoop credits. Held snoops wait at the check, with the later snoops of
      their port behind them.
R4    A forward that names a line which the slice has let go (invalidated by a    5.4
      command or replaced by a fill) is still served. The slice reads the line
      back from memory behind its own write-back and answers with a SNP update
      that writes nothing. The forward then stays listed until every command
      sent to the slice before that update has its CMD answer written, so it
      overrides the old entry until the invalidate is in the array.
R5    WALK first queues one drain command, and the walker reads set 0 only once   5.5
      that drain's CMD update has been written. The closing drain stays.
R6    P3 applies to its read data the tag write issued in P1 while the snoop was  5.6
      in P2. A forward may then leave the list in the cycle its SNP update is
      written.
====  ==========================================================================  ========

The message model keeps one update queue in arrival order, so a CMD answer
cannot trail the SNP update there, and the wait of R4 is not exercised by the
model. The testbench's walk test covers it, with the slice model presenting
CMD answers late and SNP updates that write nothing with other set and way
values.

7. Modelling decisions
======================

The decisions below were taken where the specification left a point open.
Those marked as a requirement must also be met by the RTL or by the system.

====  ==========================================================================  ===========
No.   Decision                                                                    Kind
====  ==========================================================================  ===========
D1    The sequencer treats a walk as done only after it has seen                  requirement
      ``up_walk_busy`` high and then low, because the level is still low for
      the link round trip after WALK is sent.
D2    A dirty line in an eviction buffer is on its way to memory, and that write  requirement
      lands ahead of any later write of the line by the snoop master. Without
      this, a MakeInvalid that misses while a walker write-back is in flight
      loses the master's data. The integration notes must state it.
D3    The interconnect starts a snoop to a line only after every older snoop to   assumption
      that line has its response and its data. Two snoops to one line can still
      meet in the forward list, because a forward stays listed until its SNP
      update is written.
D4    The master of a MakeInvalid writes the whole line after the slice has let   assumption
      go of it (or at once if the answer is not held).
D5    The slice applies requests, forwards and commands in the order it accepts   assumption
      them, keeps one fill outstanding, and holds further requests to that set
      until the fill is done.
D6    The ECC write-back register can issue from the cycle after it captures a    assumption
      correction. A write to its way in P1 while the snoop is in P3 drops it.
D7    Data versions are one bit per copy (newest or not). A store makes every     abstraction
      other copy stale.
====  ==========================================================================  ===========
