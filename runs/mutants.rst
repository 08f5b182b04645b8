=========================================
Run mutants: tests for surviving mutants
=========================================

1. Survivors and tests
======================

The first full pass (commit 190c617) caught 23 of 30 mutants of the main
draw at the partition and 27 of 30 at the top. Each survivor was applied by
hand to a copy of the RTL, run through the bench, and given a stimulus and a
check from the specification that fails on it.

==============  ==========  ===================================================================
Survivor        Run         New stimulus and check
==============  ==========  ===================================================================
Partition 1     conflicts   Fills queued behind a snoop flood, with repeated snoops to the
                            victim or the new line, in all four update-queue positions
Partition 9     ecc         An error in each check bit of each way; a second read must not
                            raise the corrected count
Partition 16    conflicts   The slice takes forwards but holds its updates; exactly eight
                            forwards may be sent per partition
Partition 18    conflicts   A fill lands in the way of a held forward; the next snoop to the
                            old line must miss
Partition 19    conflicts   MakeInvalid then ReadShared at gaps of 0 to 11 cycles
Partition 23    conflicts   A request to the set of a held forward must wait, in all eight
                            list slots
Partition 94    walk        Three CMD answers, then a fill to the third's way, behind a
                            snoop flood
Partition 107   walk        The closing drain waits for queue space while snoops read other
                            sets
Top 2           conflicts   As partition 1, in every partition
Top 7           ecc         The ECC write-back test in all eight partitions
Top 97          bist        A second BIST with no later command write runs once and leaves
                            the sequencer idle
==============  ==========  ===================================================================

The reference model gained the specification's rule that a REQ or FILL
write accepted after a forward's snoop ends that forward's override; the
fill-versus-forward test fails the correct design without it. The slice
model gained a setting that holds its updates.

2. Result
=========

``signoff run --only lock,design,bench,mutants,coverage`` at each level on
the RTL of commit 2774505 with the new bench:

==========================  =============  =============
Figure                      Partition      Top
==========================  =============  =============
Main draw                   29 of 30       29 of 30
Control draw                20 of 20       17 of 20
Lines, branches             99.65, 98.4%   99.61, 98.26%
==========================  =============  =============

3. Survivors left
=================

* Partition 13 (``l2pc_part.v``, ``bist_active`` stuck at 0 in the address
  select of ``written_set``). ``written_set`` only feeds the bypass register
  of the lookup, which loads only on a read, and no read is issued while a
  BIST or clear runs. From the top a snoop cannot come just before a clear or
  BIST, since the partition is gated with its snoop credits at zero. At the
  partition's own ports a snoop one cycle before a clear could show it; no
  such test was written.
* Top 17 (``l2pc_sync.v``, first stage of the fabric reset synchronizer
  stuck at 0). The only difference at the ports is a read of the ID register
  without side effects during the fabric reset.
* Top 105 (``write_now`` stuck at 1 in ``l2pc_tag_arbiter.v``). Every use of
  ``write_now`` is ANDed with ``write_way``, which is nonzero exactly when a
  write is granted, so the mutant is equivalent.
* Top 109 (``state == ERROR2`` stuck at 1 in ``l2pc_ahb_slave.v``). Under
  AHB-Lite no address phase starts while the slave holds HREADYOUT low.
* Top 106 (``command_conflict`` compare stuck at 1 in ``l2pc_update.v``). It
  changes only when a non-conflicting write goes, never the order of writes
  to a way or their data. A strict latency check could catch it; none was
  written.

The catch of top mutant 100 had depended on which forward-list slot a test
landed in; the held-forward test now drives three forwards a turn through
all eight slots. Gate-level simulation was not run with the new bench.

4. Two faults outside the draw
==============================

Two one-line faults of the RTL of commit 8fd9a68 passed every run of the
bench of commit 4102096. Neither is in the draw of either level. Each was
applied by hand to a copy of the RTL and given a stimulus and a check from
the specification (sections 4.3, 4.6 and 10.2). The RTL is unchanged.

=====================================  ======  ==========================================================
Fault                                  Run     New stimulus and check
=====================================  ======  ==========================================================
``l2pc_wb_queue.v``: the free count    walk    Slice 6 holds its command port from the opening drain
starts at, and is compared with,               through a pass of 22 moving lines in sets 0 to 2 (bucket
``WB_QUEUE_DEPTH[4:1]``, 12 of the             62). On release it must take the 22 commands and the
24 entries                                     closing drain in 23 consecutive cycles
``l2pc_snoop_resp.v``: a snoop that    ecc     In each partition a line in M is placed in way 1 + q mod 7,
hits only an uncorrectable way is              given a double error and snooped with a different type
forwarded with way 0                           each time. The slice must receive one forward naming that
                                               set, way and tag. After the SNP answer the line must
                                               answer from its new state, another line of the set must
                                               miss and ECC_COUNT must rise by one uncorrectable error
=====================================  ======  ==========================================================

The bench of commit 0d083f7 was run with ``signoff run --only
lock,design,bench`` at both levels, on the RTL of record and on a copy
with each fault:

============  =====================  =====================  ===============================================
RTL           Partition              Top                    First error
============  =====================  =====================  ===============================================
Of record     12 of 12 runs pass     12 of 12 runs pass
Queue fault   walk fails             walk fails             ``slice 6 took 22 commands and the closing
                                                            drain over 285 cycles, expected 23 in a row
                                                            from the queue``
Way fault     ecc fails              ecc fails              ``partition 0 set 70 way 1: uncorrectable hit
                                                            forwarded with set 70 way 0 tag 0ab51a6``
============  =====================  =====================  ===============================================

With the queue fault the 22 commands still reach the slice one a cycle.
The walker stops at the first set whose commands do not fit while the
port is held and reads the rest of the pass after the release, so only
the closing drain comes late. The same check fails with a queue of
20 entries (283 cycles).

With ``WB_QUEUE_DEPTH`` set to 8 in a copy, the queue fault leaves 4
entries, so a set with eight moving ways never fits and the walk test's
dense pass hangs (``move not done after 20000 cycles``). The walk,
move_gate, bist and random runs fail there. At that depth the RTL of
record fails the held-port check (290 cycles), whose 22 commands are set
for the default depth of 24 and do not fit in 8 entries.

The walk run grows by 549 cycles and the ecc run by 1,360.

4.1 What the new checks leave out
---------------------------------

* The held-port check shows a queue of 21 entries or fewer. With the
  slice port's output register, a queue of 22 or 23 entries still holds
  the 22 commands and the drain, so it passes.
* Its hold of 320 cycles rests on a pass of about 255 cycles from the
  opening drain. A hold of 250 cycles failed the RTL of record, so the
  margin is about 60 cycles.
* The count of 22 is set for the default depth of 24, since the bench
  cannot read the design's parameter. At another depth it must change.
* Each set of the ECC case holds one uncorrectable way, so the choice
  among several uncorrectable ways of one set, and a listed forward
  overriding an uncorrectable way, are not tested.
