==========================
Dagupan-L2PC design review
==========================

1 Findings
==========

The architecture was reviewed before design work by reviewers who had no part
in it and who worked from the requirements and the architecture alone. They
worked concrete cases through it and recomputed its budgets, and each fault
that they could show was fixed before the specification was written. The
refined interface was then reviewed again. Table 1 lists the failing cases,
cases 1 to 9 from the review of the architecture and cases 10 to 15 from that
of the interface. The budget review found the outline, the aspect ratio of the
strip, the pin counts per edge, the macro pin escape, the macro, compare and
tracker paths, the power estimate and the IR split consistent. Cases 16 to 18
come from the review of the clock lanes proposed in run
``l2pc_part_slice_window``.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 14 28 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1 Snoop starvation
     - The GPU polls line F every few cycles, so a tracker entry for F always
       exists. A snoop to F waits at the tracker compare for ever, and every
       later snoop of its port waits behind it.
     - high
     - While a snoop waits, requests to its line are held at their request
       ports, so only older entries drain.
     - ``test=conflicts``, a stream polling one line while a snoop to it
       waits
   * - 2 Request overtakes a snoop
     - A MakeInvalid and a store to a clean line pass the check in the same
       cycle, snoop first. The store reaches the slice at cycle 3 and the
       forward at cycle 6 or 7, and the forward discards the store.
     - high
     - A request to the slice waits while an older snoop to the same set is
       in P1 to P4 or in the forward list, and the slice applies a forward
       that it accepted earlier first.
     - pipeline model counterexample, ``test=conflicts`` with a snoop and a
       store to one line in one cycle
   * - 3 Commands name only set and way
     - The walker queues an invalidate of set s, way 3. Before it reaches the
       slice, a store to a bucket that stays refills way 3, and the
       invalidate drops the new dirty line. A snoop forward has the same gap.
     - high
     - Walker commands and snoop forwards carry the 25-bit tag. The slice
       acts only if the way still holds it, and otherwise answers with an
       update that writes nothing.
     - ``test=move_gate`` with traffic that refills walked sets, message
       model
   * - 4 Tracker capacity
     - An entry lives 6 + L cycles, L being the slice's update delay, so four
       streams at full rate need 4(6 + L) entries, more than 32 for any L
       above 2.
     - medium
     - The slice presents a request's update within 2 cycles of accepting it,
       from its tag stage. Each stream has eight entries of its own. The
       specification derives an entry life of about 11 cycles, which holds a
       stream to 0.73 requests a cycle and the four streams to about 2.9 of
       the 4 offered.
     - ``test=workload``, FIGURE requests_per_cycle
   * - 5 CR back-pressure
     - With ``crready`` low for 20 cycles and snoops spread over the
       partitions, nothing throttles the AC side, and the 10-cycle pipeline
       overruns the CR FIFO.
     - high
     - Each port counts the responses owed from AC handshake to CR handshake
       and holds ``acready`` low at the FIFO depth of 12, so every owed
       response has a FIFO entry. With ``crready`` high at most 10 are owed
       and the count does not throttle the port.
     - ``test=backpressure``
   * - 6 ECC write-back over a newer write
     - A snoop reads a corrupted way in cycle 3, an update writes a new line
       there in cycle 4, and the corrected old entry is written back over it
       in cycle 6.
     - high
     - The write-back is dropped if any write to the same set and way was
       issued between its read and its write.
     - ``test=ecc``, pipeline model
   * - 7 Credits ignore the power state
     - After a core reset with slice 7 gated, partition 7 hands out credits
       before ``pwr_gate_ack`` falls. After a gate and a later move back, the
       top holds twice the partition's credits.
     - high
     - The top holds a partition's credits at zero while its
       ``pwr_gate_req`` is high and during a core reset. A partition hands
       out credits only after its clear and with ``pwr_gate_ack`` low.
       ``pwr_gate_req`` resets low, and the integration notes state that a
       core reset withdraws a pending gate request.
     - ``test=core_reset`` with a slice gated, ``test=move_gate``, a gate and
       a move back
   * - 8 One reset leaves the crossing out of step
     - During a core reset the slave takes a write and raises a request into
       logic in reset. A fabric reset in mid-access lets the core side act on
       cleared address and data.
     - high
     - Each domain's reset is synchronized into the other, both sides of the
       crossing reset while either domain is in reset, and during a core
       reset the slave answers every transfer with ERROR.
     - ``test=core_reset``, ``test=fab_reset``, each with an access in flight
       and one in the first cycle after the reset
   * - 9 Up link from P0 and P7 misses setup
     - Three forwards of about 70 ps and a partition tree of about 85 ps put
       P0 about 300 ps after the top. With 5% OCV the single-cycle hop from
       P0 to the top needs about 975 to 1,005 ps of 938.
     - high
     - Each partition registers its pass-through lane 2 in both directions
       and the top adds the same stage for P2 to P5, so no hop crosses more
       than one and a half partitions and every link has one latency. The
       link budget is restated hop by hop with OCV. The CR FIFO is
       registered, because a fall-through FIFO would leave about 13 ps of
       the output budget, so the snoop latency is 10 edges, at the bound.
     - routed timing of both levels, the project's flat timing at both
       corners (every link hop met, by 53 ps or more at the slow corner),
       ``test=latency``
   * - 10 Snoop misses an evicted dirty line
     - A request misses and replaces a dirty line V. The duplicate shows the
       new line and the tracker tracks only the new one, so a snoop to V
       misses while V is still in the slice, and a snoop to the new line is
       answered as held before its fill.
     - high
     - The REQ update of a miss writes nothing. The slice installs the new
       line, applies the request's write and releases V only when the
       partition accepts the FILL update, which it sends once the fill has
       arrived and V's data has left. Until then a snoop to V hits and is
       served from the eviction buffer, and a snoop to the new line misses.
       An accepted FILL update is seen by every snoop not yet past P3.
     - ``test=conflicts``
   * - 11 Second snoop answered from stale state
     - A second snoop to a line is answered from the array while the first
       snoop's forward, still queued, will remove the line. The master then
       waits for data that never comes.
     - high
     - A forward stays in the forward list until three cycles after the
       write of its SNP update is issued. In P3 a snoop to the line of a
       listed forward, or of the snoop in P4, uses that forward's next state
       and way, the youngest winning, and P3 also applies the write issued
       while the snoop was in P2.
     - ``test=conflicts``
   * - 12 Rebind with fills and writes outstanding
     - A move rebinds and gates a slice while its fills and memory writes
       are outstanding, so a read of a moved line at its new slice can reach
       memory before the write-back.
     - high
     - WALK first queues a drain command, and the walker reads set 0 only
       after its answer. After the last set a second drain is queued. The
       slice answers a drain only when every fill and memory write that it
       accepted earlier has completed. The rebind waits for both answers and
       for all snoop credits of each losing partition.
     - ``test=move_gate``, ``test=walk``
   * - 13 Binding written during a move
     - A write to ``next`` during a move rebinds, at step 6, a bucket that was
       never walked.
     - high
     - A write to a binding during a move is refused and sets the refused
       interrupt bit.
     - ``test=regs``
   * - 14 Walker skips an uncorrectable line
     - An uncorrectable tag error makes the walker skip a dirty line, because
       the corrupt tag hashes outside the mask or mismatches at the slice.
       The slice is then gated with the only copy of the line.
     - high
     - A way with an uncorrectable error gets a command with ``force`` = 1
       and ``inv`` = 1 whatever its bucket, and the slice acts on that set
       and way with its own tag.
     - ``test=ecc``
   * - 15 Scan controls through lane registers
     - ``scan_en``, ``test_mode`` and the scan data of the four outer
       partitions pass through the lane 2 registers, which are scan
       flip-flops themselves, so 16 of the 36 chains fail.
     - high
     - The scan fields bypass the lane registers as buffered wires and are
       timed in shift mode.
     - the floorplan check's scan lane item, which traces the scan bits of
       the registered lane through buffers only on the placed partition, and
       the scan shift simulation, in which all 36 chains of the final
       netlists shift
   * - 16 Down hops lose the forward credit
     - A down hop runs from the lane 2 register of P2 through P1 to the link
       input register of P0. Table 18 gives it 318 ps in P2 (lane 2 output,
       590 ps), 318 ps through P1 and 378 ps in P0 (down link input, 530 ps),
       and the 530 ps takes no skew term because P0 is now clocked two
       forwards after P2. With the clock lanes that credit is gone, and the
       three segments and the 30 ps of uncertainty come to 1,044 ps of 938
       before channels and OCV.
     - high
     - Table 18 is restated without the credit. A down hop is split like an
       up hop, 160 ps from the lane 2 register to its pin, 318 ps through a
       lane and 238 ps from a pin to a register (input max 670 ps). With
       about 10 ps of channels and the OCV of the new clock paths, which share
       only the root (5% of the data path and of two insertions of about
       520 ps, about 90 ps), some 90 ps remain for the lane mismatch. The
       partition is closed again to these figures.
     - the partition's functional SDC and sign-off port budgets (Table 18
       of the specification), and the flat timing run
   * - 17 Top registers later than the partitions
     - The top holds its registers back until they are no earlier than those
       of P3 and P4, which leaves them up to one ``BUFx12`` stage (57 ps)
       later, and 46 ps later as built. With the clock lanes every partition
       sits where P3 sits now, so each captures a slice input 46 ps before
       the registers from which the 330 ps count. The path from
       ``slc_req_ready`` has 938 - 30 - 330 - 46 = 532 ps instead of 578 ps,
       and with its 28.9 ps of setup slack it misses by about 17 ps at the
       slow corner. P3 and P4 have the same offset today.
     - high
     - The top's registers are set to the mean of the partitions' registers
       at the slow corner, with a smaller last stage to trim the chain. The
       offset that remains at each corner is added to the slice rows of
       Table 18, to the input maximum and output minimum when the partitions
       are early and to the input minimum and output maximum when they are
       late.
     - the top's clock-tree stage, whose report gives each partition's
       register offset from the top's registers, and the slice rows of
       Table 18 of the specification
   * - 18 Forwarded clock left in place
     - The proposal adds six ports and keeps ``core_clk_fwd`` and
       ``l2pc_clock_buf``, which then drive nothing in any copy. The first
       clock lane must leave the outer edge opposite the next partition's
       ``core_clk`` pin, where ``core_clk_fwd`` leaves now.
     - low
     - ``core_clk_fwd`` and its forward buffer are removed, and the first
       clock lane takes that pin position, so the change costs five ports a
       partition. ``l2pc_clock_buf`` stays as the buffer at each end of a
       clock lane.
     - the floorplan check's ``lane_heights`` item, which holds each clock
       lane's output at the height of the next partition's input

The bench runs are those of the top-level testbench, named by their test
argument. The message model and the pipeline model are the two Murphi
models described in the specification, section 12.

2 Model-checking counterexamples
================================

The Murphi models found six more failing cases in the design as first stated.
Table 2 lists them as numbered in the protocol model-checking results,
section 5, with the rule that closes each and the bench run that covers it.

.. list-table:: Table 2. Model-checking counterexamples
   :header-rows: 1
   :widths: 26 10 44 20

   * - Counterexample
     - Model
     - Rule that closes it
     - Bench run
   * - 5.1 Store miss visible before its FILL update
     - message
     - R1. The slice installs a filled line, applies the request's write and
       releases the victim when the partition accepts the FILL update, and
       an accepted update is seen by every snoop not yet past P3.
     - ``test=conflicts``
   * - 5.2 PassDirty without DataTransfer
     - message
     - R2. DataTransfer is 1 whenever PassDirty is 1, so CleanShared and
       CleanInvalid on a line in M return 5'b11101 and 5'b10101.
     - ``test=latency``
   * - 5.3 Snoop in flight to a partition that is gated
     - message
     - R3. After step 5 no snoop is sent to a losing partition, and the
       rebind waits until the top holds all of its snoop credits.
     - ``test=move_gate``
   * - 5.4 Walker invalidate ahead of an older forward
     - message
     - R4. The slice serves a forward for a line that it has let go, reading
       it back from memory behind its own write-back, and its SNP update
       writes nothing.
     - ``test=move_gate``, ``test=random``
   * - 5.5 Fill accepted before the walk lands behind the walker
     - message
     - R5. WALK first queues a drain, and the walker reads set 0 only once
       that drain is answered.
     - ``test=move_gate``
   * - 5.6 Forward retired before a later snoop reaches P3
     - pipeline
     - R6. P3 applies the tag write issued while the snoop was in P2.
     - ``test=conflicts``
