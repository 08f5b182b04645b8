======================================
Dagupan-L2PC interface specification
======================================

1 Ports and conventions
=======================

Dagupan-L2PC is seen at the ports of ``l2pc_top``, and each of its eight
partitions at the ports of ``l2pc_part``. Every core-domain port is sampled and
driven on the rising edge of ``core_clk``, and the AHB-Lite port on the rising
edge of ``fab_clk``. A valid/ready channel transfers when both are high at a
rising edge. The slice interface outputs and ``reqN_ready`` come straight
from registers, and ``snpN_crvalid`` and ``snpN_crresp`` from the registered
CR FIFO. Directions are given as seen from the block.

2 Top-level ports
=================

2.1 Clocks and resets
---------------------

Table 1 lists the clock and reset ports.

.. table:: Table 1. Clocks and resets

   ==============  ====  =====  =========  ================================================
   Name            Dir   Width  Clock      Meaning
   ==============  ====  =====  =========  ================================================
   ``core_clk``    in    1                 core clock, 938 ps
   ``core_rst_n``  in    1      async      core reset, active low
   ``fab_clk``     in    1                 fabric clock, 2.5 ns, asynchronous to core_clk
   ``fab_rst_n``   in    1      async      fabric reset, active low
   ==============  ====  =====  =========  ================================================

Each reset must be held low for at least four cycles of its own clock.

2.2 Slice interface
-------------------

Table 2 lists the ports of slice N, for N = 0 to 7. All are on ``core_clk``.
The partition has the same ports without the slice number (``slc_req_valid``
for ``slc0_req_valid``).

.. table:: Table 2. Slice N interface

   =========================  ====  =====  ==================================================
   Name                       Dir   Width  Meaning
   =========================  ====  =====  ==================================================
   ``slcN_req_valid``         out   1      request to the slice
   ``slcN_req_ready``         in    1      slice accepts the request
   ``slcN_req_line``          out   33     line address, A[39:7]
   ``slcN_req_op``            out   3      ``reqN_op`` of the request, passed unchanged
   ``slcN_req_id``            out   10     {stream[1:0], ``reqN_id``}
   ``slcN_req_ticket``        out   5      ticket {stream, entry}, returned by the REQ
                                           update
   ``slcN_snp_valid``         out   1      snoop forward
   ``slcN_snp_ready``         in    1      slice accepts the forward
   ``slcN_snp_set``           out   8      set of the hit
   ``slcN_snp_way``           out   3      way of the hit
   ``slcN_snp_tag``           out   25     the snoop's own tag
   ``slcN_snp_type``          out   4      snoop type, undefined codes sent as ReadOnce
   ``slcN_wb_valid``          out   1      walker command
   ``slcN_wb_ready``          in    1      slice accepts the command
   ``slcN_wb_set``            out   8      set
   ``slcN_wb_way``            out   3      way
   ``slcN_wb_tag``            out   25     tag that the way must hold
   ``slcN_wb_force``          out   1      act on the set and way whatever the tag
   ``slcN_wb_drain``          out   1      drain command, set, way and tag ignored
   ``slcN_upd_valid``         in    1      tag update from the slice
   ``slcN_upd_ready``         out   1      block accepts the update
   ``slcN_upd_set``           in    8      set
   ``slcN_upd_way``           in    3      way
   ``slcN_upd_tag``           in    25     tag to write
   ``slcN_upd_state``         in    2      state to write (0 I, 1 S, 2 E, 3 M)
   ``slcN_upd_write``         in    1      1: write state and tag, 0: write nothing
   ``slcN_upd_kind``          in    2      0 REQ, 1 FILL, 2 SNP, 3 CMD
   ``slcN_upd_ticket``        in    5      ticket answered by a REQ update
   =========================  ====  =====  ==================================================

2.3 Request streams
-------------------

Table 3 lists the ports of request stream N, for N = 0 to 3, on ``core_clk``.

.. table:: Table 3. Request stream N

   ================  ====  =====  ==========================================================
   Name              Dir   Width  Meaning
   ================  ====  =====  ==========================================================
   ``reqN_valid``    in    1      request
   ``reqN_ready``    out   1      block accepts the request, from a register
   ``reqN_addr``     in    40     byte address, A[6:0] ignored
   ``reqN_op``       in    3      0 read, 1 read-unique, 2 write, 3 atomic, 4 prefetch,
                                  5 to 7 read; passed to the slice, not interpreted
   ``reqN_id``       in    8      request identifier, passed to the slice
   ================  ====  =====  ==========================================================

2.4 Snoop ports
---------------

Table 4 lists the ports of snoop port N, for N = 0 and 1, on ``core_clk``.
They are the AC and CR channels of ACE.

.. table:: Table 4. Snoop port N

   ==================  ====  =====  ========================================================
   Name                Dir   Width  Meaning
   ==================  ====  =====  ========================================================
   ``snpN_acvalid``    in    1      snoop
   ``snpN_acready``    out   1      block accepts the snoop
   ``snpN_acaddr``     in    40     byte address, A[6:0] ignored
   ``snpN_acsnoop``    in    4      snoop type (Table 13)
   ``snpN_acprot``     in    3      protection, accepted and not used
   ``snpN_crvalid``    out   1      snoop response
   ``snpN_crready``    in    1      master accepts the response
   ``snpN_crresp``     out   5      {WasUnique, IsShared, PassDirty, Error, DataTransfer}
   ==================  ====  =====  ========================================================

2.5 Power controller
--------------------

Table 5 lists the power controller ports, on ``core_clk``. Bit n belongs to
slice n.

.. table:: Table 5. Power controller

   ==================  ====  =====  ========================================================
   Name                Dir   Width  Meaning
   ==================  ====  =====  ========================================================
   ``pwr_gate_req``    out   8      high: gate the slice, low: power it, resets low
   ``pwr_gate_ack``    in    8      high: slice gated, low: slice powered and usable
   ==================  ====  =====  ========================================================

2.6 AHB-Lite
------------

Table 6 lists the AHB-Lite slave ports, on ``fab_clk``.

.. table:: Table 6. AHB-Lite

   ===================  ====  =====  ========================================================
   Name                 Dir   Width  Meaning
   ===================  ====  =====  ========================================================
   ``ahb_hsel``         in    1      slave select
   ``ahb_haddr``        in    12     byte address, [1:0] ignored
   ``ahb_htrans``       in    2      IDLE, BUSY, NONSEQ, SEQ
   ``ahb_hwrite``       in    1      write
   ``ahb_hsize``        in    3      not used, every access is a word
   ``ahb_hburst``       in    3      not used, a burst is a sequence of single transfers
   ``ahb_hprot``        in    4      not used
   ``ahb_hwdata``       in    32     write data
   ``ahb_hready``       in    1      previous transfer done on the bus
   ``ahb_hrdata``       out   32     read data
   ``ahb_hreadyout``    out   1      low inserts a wait state
   ``ahb_hresp``        out   1      0 OKAY, 1 ERROR
   ``ahb_irq``          out   1      interrupt, level, active high
   ===================  ====  =====  ========================================================

2.7 Test
--------

Table 7 lists the test ports. Chains 4N to 4N+3 belong to partition N, chains
32 to 34 to the top's core domain and chain 35 to the top's fabric domain.

.. table:: Table 7. Test

   ===============  ====  =====  ===========  ================================================
   Name             Dir   Width  Clock        Meaning
   ===============  ====  =====  ===========  ================================================
   ``scan_en``      in    1      both         shift enable, also the clock gates' test enable
   ``test_mode``    in    1      both         high in shift mode
   ``scan_in``      in    36     chain clock  chain inputs
   ``scan_out``     out   36     chain clock  chain outputs
   ===============  ====  =====  ===========  ================================================

3 Partition ports
=================

3.1 Clock and slice
-------------------

Table 8 lists the partition's clock ports. Its slice interface is Table 2
without the slice number.

.. table:: Table 8. Partition clocks

   ====================  ====  =====  ======================================================
   Name                  Dir   Width  Meaning
   ====================  ====  =====  ======================================================
   ``core_clk``          in    1      core clock of the partition, on the inner edge
   ``thru_clk_in``       in    3      clock lanes, bit k the clock of the partition k+1
                                      places farther out, on the inner edge
   ``thru_clk_out``      out   3      ``thru_clk_in`` through two buffers, on the outer
                                      edge, bit k to the next partition's ``core_clk``
                                      (k = 0) or ``thru_clk_in[k-1]``
   ====================  ====  =====  ======================================================

No register of the partition is clocked from a clock lane. ``thru_clk_in[2]``
of P0 to P2 and P5 to P7 carries no clock and is tied low by the top. The
lanes pass that level outward, and ``thru_clk_out`` of P0 and P7 is left
unconnected.

3.2 Own link down
-----------------

Table 9 lists the fields of the link from the top, in packing order. When the
link travels in a lane, the fields are packed from bit 0 up in this order, 121
bits in all. All are on ``core_clk``.

.. table:: Table 9. Own link down (inputs)

   ===================  =====  =========  =================================================
   Field                Width  Lane bits  Meaning
   ===================  =====  =========  =================================================
   ``dn_req_valid``     1      [0]        request
   ``dn_req_line``      33     [33:1]     line address
   ``dn_req_op``        3      [36:34]    request op
   ``dn_req_id``        10     [46:37]    {stream, ``reqN_id``}
   ``dn_req_ticket``    5      [51:47]    tracker ticket
   ``dn_snp_valid``     1      [52]       snoop
   ``dn_snp_line``      33     [85:53]    line address
   ``dn_snp_type``      4      [89:86]    snoop type
   ``dn_snp_port``      1      [90]       snoop port, returned with the response
   ``dn_ctl_valid``     1      [91]       control command (Table 11)
   ``dn_ctl_cmd``       4      [95:92]    command code
   ``dn_ctl_data``      16     [111:96]   command data
   ``dn_gate_req``      1      [112]      the slice's ``pwr_gate_req``, level
   ``dn_gate_ack``      1      [113]      the slice's ``pwr_gate_ack`` registered in the top,
                                          level
   ``core_rst``         1      [114]      synchronous core reset, active high
   ``scan_en``          1      [115]      shift enable, not registered in lanes
   ``test_mode``        1      [116]      test mode, not registered in lanes
   ``scan_in``          4      [120:117]  chain inputs, not registered in lanes
   ===================  =====  =========  =================================================

3.3 Own link up
---------------

Table 10 lists the fields of the link to the top, 32 bits in all, in the same
packing order.

.. table:: Table 10. Own link up (outputs)

   ==========================  =====  =========  ==========================================
   Field                       Width  Lane bits  Meaning
   ==========================  =====  =========  ==========================================
   ``up_req_credit``           1      [0]        pulse, returns one request credit
   ``up_snp_credit``           1      [1]        pulse, returns one snoop credit
   ``up_retire_valid``         1      [2]        a ticket retires
   ``up_retire_ticket``        5      [7:3]      the ticket
   ``up_snp_resp_valid``       1      [8]        snoop response
   ``up_snp_resp_port``        1      [9]        its snoop port
   ``up_snp_resp``             5      [14:10]    its CR response code
   ``up_ready``                1      [15]       level, clear done and gate request and
                                                 acknowledge low
   ``up_walk_busy``            1      [16]       level, walk running or commands unanswered
   ``up_bist_busy``            1      [17]       level, BIST running
   ``up_bist_fail``            8      [25:18]    level, fail per way of the last BIST
   ``up_ecc_corrected``        1      [26]       pulse, a single-bit error was corrected
   ``up_ecc_uncorrectable``    1      [27]       pulse, a double-bit error was found
   ``scan_out``                4      [31:28]    chain outputs, not registered in lanes
   ==========================  =====  =========  ==========================================

3.4 Lanes
---------

The four lane ports carry the links of the partitions further out. Lane i
occupies bits [i*121 +: 121] of a down-lane port and [i*32 +: 32] of an
up-lane port, packed as in Tables 9 and 10.

* ``thru_dn_in`` (in, 363 bits, inner edge) and ``thru_dn_out`` (out, 363
  bits, outer edge). ``thru_dn_out`` lane i is ``thru_dn_in`` lane i.
* ``thru_up_in`` (in, 96 bits, outer edge) and ``thru_up_out`` (out, 96 bits,
  inner edge). ``thru_up_out`` lane i is ``thru_up_in`` lane i.

Lanes 0 and 2 are buffered wires. Lane 1 is registered in both directions,
except for the scan fields (``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``), which pass as buffered wires.

Lanes with no link to carry are tied low at their inputs by the top. These are
lane 2 of ``thru_dn_in`` in P0 to P2 and P5 to P7, and every lane of
``thru_up_in`` in P0 and P7. The outputs that lead nowhere (lane 2 of
``thru_up_out`` in the same six partitions, and ``thru_dn_out`` in P0 and P7)
are left unconnected.

3.5 Control commands
--------------------

The top sends one command a cycle at most on the ``dn_ctl`` fields. Table 11
lists the commands. Other codes are ignored.

.. table:: Table 11. Control commands

   =====  ============  ===================================================================
   Code   Name          Action and data
   =====  ============  ===================================================================
   1      MASK0         move-mask bits [15:0] from ``dn_ctl_data``
   2      MASK1         move-mask bits [31:16]
   3      MASK2         move-mask bits [47:32]
   4      MASK3         move-mask bits [63:48]
   5      WALK          queue a drain command and wait for its answer, walk the 256
                        sets with the loaded mask, then queue a second drain command
   6      CLEAR         write the invalid entry to the 256 sets, not ready until done
   7      BIST          March C- on the eight macros at once, ending at zero
   8      INJECT        flip bit ``data[5:0]``, and bit ``data[11:6]`` too when
                        ``data[12]`` is set, of the 34-bit word of the next tag write
                        from the update path
   =====  ============  ===================================================================

4 Slice protocol
================

4.1 Channels
------------

The slice interface has four valid/ready channels. The block sends requests,
snoop forwards and walker commands, each channel in order, and the slice
answers with tag updates. Table 12 gives the update kinds.

.. table:: Table 12. Tag update kinds

   =====  ======  ================================================================
   Kind   Name    Meaning
   =====  ======  ================================================================
   0      REQ     answers the request with that ticket, within 2 cycles
   1      FILL    unsolicited, writes a filled line into the victim's way
   2      SNP     answers one snoop forward, in forward order
   3      CMD     answers one walker command, drain included, in command order
   =====  ======  ================================================================

An update with ``write`` = 1 writes {state, tag} into (set, way) of the
duplicate. An update with ``write`` = 0 writes nothing, and its set, way, tag
and state are ignored. The ticket is read only in a REQ update. The block
queues CMD updates apart from the other kinds and holds ``slcN_upd_ready`` low
while either queue is full.

4.2 What the slice must do
--------------------------

The block relies on the rules below, and the testbench's slice model
implements exactly these.

1. Request hit. The slice presents the REQ update (``slcN_upd_valid`` high)
   no later than two cycles after the request handshake. It carries
   ``write`` = 1 with the line's new state and tag when the state changes (a
   write to a line in E makes it M), else ``write`` = 0.
2. Request miss. The slice presents the REQ update within the same two cycles
   with ``write`` = 0, which retires the ticket while the duplicate keeps the
   victim. When the fill has arrived and the victim's data, if dirty, has left
   the slice, one FILL update writes the new tag and state into the victim's
   way. The slice installs the filled line, applies the request's write to it
   and releases the victim only at the handshake of that FILL update, not
   before. Until then a snoop to the victim still hits the duplicate and is
   forwarded, and the slice serves it from its eviction buffer. A snoop to the
   new line misses and is answered as not held.
3. Snoop forward. If the way still holds the forward's tag, the slice moves
   the line to the next state of Table 13 and answers with one SNP update,
   ``write`` = 1 with the resulting state if the state changed, else
   ``write`` = 0. A forward that names a line in the slice's eviction or write
   buffer is served from there. A forward that names a line which the slice
   has already let go (invalidated by a command, or replaced by a fill) is
   still served, with the line read back from memory behind the slice's own
   write-back. In these two cases the SNP update has ``write`` = 0. A forward that it accepted before a
   request is applied before that request.
4. Snoop data. The slice sends the data for every forward whose response
   promises it (DataTransfer = 1 in Table 14), which includes CleanShared and
   CleanInvalid of a line in M.
5. Walker command. The slice writes the line back if it is dirty and
   invalidates it. It acts only if the way holds the command's tag, or if
   ``force`` = 1, in which case it acts on the set and way with its own tag.
   It answers with one CMD update, ``write`` = 1 with state I, or
   ``write`` = 0 if it did nothing. A command with ``force`` = 1 is always
   answered with ``write`` = 1 and state I.
6. Drain command (``drain`` = 1). The slice answers with a CMD update with
   ``write`` = 0 only when every fill and memory write that it accepted before
   the drain has completed.
7. Power. While a slice is gated, its valid and ready outputs toward the block
   are held low. The block sends nothing to a gated slice.

The walker issues only ``inv`` = 1 commands. A command with ``force`` = 1
names a way whose tag had an uncorrectable error.

5 Requests
==========

A request is accepted into its port register when ``reqN_valid`` and
``reqN_ready`` are both high, one a cycle at most on each stream. The block
finds its bucket and owning slice (``cur``), takes a tracker entry and a
request credit of that slice's partition, and sends it to the slice with the
identifier {stream, ``reqN_id``} and the entry index as ticket. The partition
sends a stream's requests to its slice in the order of the stream. Requests to
different slices have no order between them.

A request stays in its port register in the cases below, and ``reqN_ready``
falls once a second request of its stream waits behind it:

* its bucket is in the move mask during steps 2 to 6 of a move,
* a snoop waiting at the tracker compare targets its line,
* its partition has no request credit, or the eight tracker entries of its
  stream are in use.

With no contention, a request reaches the slice's ports five cycles after its
handshake, and its tracker entry is free again 11 cycles after it.
Stream s uses only tracker entries 8s to 8s+7, so one stream is held to about
8 / 11 = 0.73 requests a cycle even when the other streams are idle.

6 Snoops
========

6.1 Types and next state
------------------------

Table 13 gives the snoop types and the state that a line held in M, E or S
takes after the snoop. Any other ``acsnoop`` code is treated as ReadOnce. The
slice applies the same next state.

.. table:: Table 13. Snoop types and next state

   ========  ==================  ======  ======  ======  ================
   Code      Type                From M  From E  From S  DataTransfer
   ========  ==================  ======  ======  ======  ================
   0000      ReadOnce            M       E       S       1
   0001      ReadShared          S       S       S       1
   0010      ReadClean           S       S       S       1
   0011      ReadNotSharedDirty  S       S       S       1
   0111      ReadUnique          I       I       I       1
   1000      CleanShared         E       E       S       1 from M, else 0
   1001      CleanInvalid        I       I       I       1 from M, else 0
   1101      MakeInvalid         I       I       I       0
   ========  ==================  ======  ======  ======  ================

6.2 CR response
---------------

``snpN_crresp`` is {WasUnique, IsShared, PassDirty, Error, DataTransfer}. A
miss answers 5'b00000. A hit in state st with next state nx answers these
bits:

* PassDirty is 1 when st is M and the type is ReadShared, ReadClean,
  ReadNotSharedDirty, ReadUnique, CleanInvalid or CleanShared,
* DataTransfer is 1 for the Read types (Table 13) and whenever PassDirty is
  1, so that the master never takes over dirty data that it does not receive,
* IsShared is 1 when nx is not I,
* WasUnique is 1 when st is M or E,
* Error is 0.

A way with an uncorrectable error, when no way truly hits, answers as a hit in
M with Error = 1. Every hit, true or uncorrectable, is forwarded to the slice.
Table 14 gives the resulting codes in hexadecimal. An uncorrectable hit adds
0x02 to the M column.

.. table:: Table 14. CR response codes

   ==============================================  ======  ======  ======  ======
   Type                                            M       E       S       Miss
   ==============================================  ======  ======  ======  ======
   ReadOnce                                        0x19    0x19    0x09    0x00
   ReadShared, ReadClean, ReadNotSharedDirty       0x1D    0x19    0x09    0x00
   ReadUnique                                      0x15    0x11    0x01    0x00
   CleanShared                                     0x1D    0x18    0x08    0x00
   CleanInvalid                                    0x15    0x10    0x00    0x00
   MakeInvalid                                     0x10    0x10    0x00    0x00
   ==============================================  ======  ======  ======  ======

6.3 Latency and back-pressure
-----------------------------

With no contention, and once every partition reports ready, ``snpN_crvalid``
is first sampled high at the tenth rising edge after the AC handshake, which
is the specification's bound. Each port's responses return in the order of its
AC handshakes. A port counts the responses that it owes from the AC handshake
to the CR handshake and holds ``snpN_acready`` low while it owes 12, so a
master may hold ``snpN_crready`` low for any time without losing a response.
``snpN_acready`` is also low while a snoop waits at the tracker compare and
the port holds a second snoop behind it.

7 Requests that meet
====================

Table 15 gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. table:: Table 15. Outcomes where requests meet

   +--------------------------------+------------------------------------------------------------------+
   | Case                           | Outcome                                                          |
   +================================+==================================================================+
   | Snoop to a line with a request | The snoop waits at the tracker compare until the request's       |
   | in flight                      | ticket retires, which is after its REQ update is written. Later  |
   |                                | snoops of its port wait behind it, and requests to its line are  |
   |                                | held at their ports meanwhile. It is then answered from the      |
   |                                | updated duplicate.                                               |
   +--------------------------------+------------------------------------------------------------------+
   | Snoop and request to one line  | The snoop goes first and the request waits one cycle. In the     |
   | in the same cycle              | partition the request waits until the snoop has left P4 and its  |
   |                                | forward, if any, has left the forward list, so the slice sees    |
   |                                | the forward first.                                               |
   +--------------------------------+------------------------------------------------------------------+
   | Request to a set with an older | The request waits in the request buffer while the snoop is in P1 |
   | snoop in the partition         | to P4 or in the forward list.                                    |
   +--------------------------------+------------------------------------------------------------------+
   | Both snoop ports to one        | Port 0's snoop is sent first and port 1's one cycle later. If    |
   | partition in one cycle         | both name one line, port 1's snoop sees port 0's forward as in   |
   |                                | the next row.                                                    |
   +--------------------------------+------------------------------------------------------------------+
   | Second snoop to a line with a  | It is answered from the next state and way of the youngest such  |
   | pending forward                | forward, a first snoop still in P4 counting as listed, so after  |
   |                                | an invalidating snoop it misses. This holds until the forward    |
   |                                | leaves the list, three cycles after the write of its SNP update  |
   |                                | is issued, or later when its update writes nothing and commands  |
   |                                | sent before that update are not yet answered (row 'Snoop forward |
   |                                | and walker command to one way'). A REQ or FILL update to that    |
   |                                | way accepted at or after the forward's snoop's P3 edge is newer  |
   |                                | and takes over from the forward.                                 |
   +--------------------------------+------------------------------------------------------------------+
   | Snoop and REQ, FILL or SNP     | The snoop has the access first, and it is answered with every    |
   | update to one set              | such update that the partition accepted before the snoop's P3    |
   |                                | edge. One accepted at that edge or later is not seen. Writes     |
   |                                | issued before its read are in the array, and P3 applies the      |
   |                                | write issued while the snoop was in P2, the updates still queued |
   |                                | and the update accepted at its P2 edge, the youngest winning. A  |
   |                                | snoop cannot meet the REQ update of its own line (first row). A  |
   |                                | snoop to a victim whose FILL update has not yet been accepted    |
   |                                | hits and is served from the eviction buffer.                     |
   +--------------------------------+------------------------------------------------------------------+
   | Snoop forward and walker       | The order at the slice is free, and both carry the tag. If the   |
   | command to one way             | command goes first, the slice still serves the forward, reading  |
   |                                | the line back from memory behind its own write-back, and the SNP |
   |                                | update writes nothing. A snoop that reads the way while the      |
   |                                | command's CMD answer is not yet written hits and is forwarded in |
   |                                | the same way. A forward whose SNP update writes nothing stays    |
   |                                | listed until every command sent before that update has its CMD   |
   |                                | answer written, whether the slice had presented the answer or    |
   |                                | not and whatever set and way the update carries. The forward     |
   |                                | therefore answers later snoops of the line until the invalid     |
   |                                | entry is in the array. The line is written back once, and the    |
   |                                | duplicate ends in I because the walker's commands invalidate.    |
   +--------------------------------+------------------------------------------------------------------+
   | Walker read and tag update to  | A REQ, FILL or SNP update has the access before the walker, and  |
   | one set                        | CMD answers have it once two are queued. A read after the write  |
   |                                | sees it. A command built from an earlier read carries the old    |
   |                                | tag, and the slice answers it with ``write`` = 0 when the way    |
   |                                | holds another line.                                              |
   +--------------------------------+------------------------------------------------------------------+
   | ECC write-back and a newer     | The write-back is dropped. A second correction found while one   |
   | write to one set and way       | waits is dropped and found again by a later read.                |
   +--------------------------------+------------------------------------------------------------------+
   | Two updates to one way         | They are written in arrival order. A REQ, FILL or SNP update     |
   |                                | that writes and arrives while an older CMD answer to its way is  |
   |                                | queued waits until the older CMD answers have been written.      |
   +--------------------------------+------------------------------------------------------------------+
   | Move and requests              | Requests whose bucket is in M are held at their ports from step  |
   |                                | 2 until the rebind (step 6) and are then routed by the new       |
   |                                | binding. Other requests are routed throughout.                   |
   +--------------------------------+------------------------------------------------------------------+
   | Move and fills in flight       | WALK first waits for a drain, so every fill that the slice       |
   |                                | accepted before the walk has its FILL update written before the  |
   |                                | walker reads set 0, and the walker finds the filled line.        |
   +--------------------------------+------------------------------------------------------------------+
   | Move and snoops                | Snoops are routed by ``cur`` until the rebind, those to buckets  |
   |                                | in M included. After step 5 no snoop is sent to a losing         |
   |                                | partition, and snoops to it wait at their port's check, with the |
   |                                | later snoops of the port behind them. The rebind waits until     |
   |                                | every snoop sent to a losing partition has its forward answered, |
   |                                | so a store released by the rebind reaches the new owner only     |
   |                                | after those forwards.                                            |
   +--------------------------------+------------------------------------------------------------------+
   | Move and gating                | A slice is gated only when the top holds all snoop credits of    |
   |                                | its partition and the partition reports ``up_walk_busy`` low, so |
   |                                | no forward or command is open at the slice.                      |
   +--------------------------------+------------------------------------------------------------------+
   | Command during a move or BIST  | It is refused, as is a write to a binding during a move (section |
   |                                | 8.2).                                                            |
   +--------------------------------+------------------------------------------------------------------+
   | Interrupt event and a clear of | The bit stays set.                                               |
   | the same bit in one cycle      |                                                                  |
   +--------------------------------+------------------------------------------------------------------+


8 Registers
===========

8.1 Register map
----------------

The registers are 32-bit words at word addresses, in the core domain. Table 16
gives every field. Unlisted addresses read 0 and ignore writes. Reserved bits
read 0. The access types are RO (read only, writes ignored), WO (write only,
reads 0), RW (read and write) and RW1C (read, write 1 to clear). The
registers reset with the core domain.

.. table:: Table 16. Register map

   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | Address    | Register    | Bits    | Field             | Access | Reset      | Meaning                        |
   +============+=============+=========+===================+========+============+================================+
   | 0x000      | ID          | [31:0]  | id                | RO     | 0x4C325043 | "L2PC"                         |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x004      | STATUS      | [0]     | move_busy         | RO     | 0          | a move runs                    |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [1]     | bist_busy         | RO     | 0          | a BIST runs                    |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [15:8]  | gate_req          | RO     | 0x00       | ``pwr_gate_req``               |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [23:16] | gate_ack          | RO     | input      | ``pwr_gate_ack`` as registered |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [31:24] | ready             | RO     | 0x00       | partition ready, one bit each  |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x008      | COMMAND     | [0]     | start_move        | WO     | 0          | start a move                   |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [1]     | start_bist        | WO     | 0          | start a BIST                   |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [6:4]   | bist_partition    | WO     | 0          | partition of the BIST          |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x00C      | IRQ_STATUS  | [0]     | move_done         | RW1C   | 0          | a move ended                   |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [1]     | bist_done         | RW1C   | 0          | a BIST ended                   |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [2]     | ecc_corrected     | RW1C   | 0          | a single-bit error was         |
   |            |             |         |                   |        |            | corrected                      |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [3]     | ecc_uncorrectable | RW1C   | 0          | a double-bit error was found   |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [4]     | refused           | RW1C   | 0          | a command or binding write was |
   |            |             |         |                   |        |            | refused                        |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x010      | IRQ_ENABLE  | [4:0]   | enable            | RW     | 0          | one enable per IRQ_STATUS bit  |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x014      | BIST_RESULT | [7:0]   | fail              | RO     | 0x00       | fail per way of the last BIST  |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [10:8]  | partition         | RO     | 0          | partition of the last BIST     |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x018      | ECC_INJECT  | [0]     | arm               | RW     | 0          | send the injection, clears     |
   |            |             |         |                   |        |            | itself once sent               |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [3:1]   | partition         | RW     | 0          | target partition               |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [9:4]   | bit_a             | RW     | 0          | first bit to flip, 0 to 33     |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [15:10] | bit_b             | RW     | 0          | second bit to flip, 0 to 33    |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [16]    | two_bits          | RW     | 0          | flip bit_b as well             |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x01C      | ECC_COUNT   | [15:0]  | corrected         | RO     | 0          | corrected errors, saturating   |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [31:16] | uncorrectable     | RO     | 0          | double-bit errors, saturating  |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   | 0x100 + 4b | BIND[b], b  | [2:0]   | next              | RW     | b mod 8    | slice that owns bucket b after |
   |            | = 0 to 63   |         |                   |        |            | a move                         |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+
   |            |             | [6:4]   | cur               | RO     | b mod 8    | slice that owns bucket b now   |
   +------------+-------------+---------+-------------------+--------+------------+--------------------------------+


8.2 Register behaviour
----------------------

A COMMAND write with ``start_move`` set starts a move, and one with
``start_bist`` set starts a BIST of ``bist_partition``. The command is refused,
with no effect and with IRQ_STATUS.refused set, in these cases:

* a move or a BIST runs,
* both ``start_move`` and ``start_bist`` are set,
* for a BIST, the slice ``bist_partition`` owns a bucket.

A write to BIND[b] during a move is refused in the same way. A move in which
no ``next`` differs from ``cur`` still runs its steps and ends with
``move_done``. A BIST ends with ``bist_done`` when BIST_RESULT holds its
result. March C- leaves every word at zero, the invalid entry, so no clear
follows it.

Writing ECC_INJECT with ``arm`` set sends an INJECT command to the partition,
and ``arm`` clears when the command is sent. The partition flips the selected
bits of the 34-bit word (Table 5 of the specification) of its next tag write
from the update path, at any later time. The flipped bits are the OR of bit_a
and, when ``two_bits`` is set, bit_b, so equal indices flip one bit. An index
above 33 flips nothing.

ECC_COUNT adds, each cycle, the number of partitions that report an event of
each kind, and stops at 0xFFFF. A single-bit error is counted at each read that
finds it, so an error whose write-back was dropped can be counted again.

9 AHB-Lite behaviour
====================

The slave takes single transfers. A burst is served as a sequence of single
transfers, and every access reads or writes the whole word whatever
``ahb_hsize``. IDLE and BUSY transfers get a zero-wait OKAY response.

A NONSEQ or SEQ transfer is sent to the core domain through a request and
acknowledge toggle handshake, with the address, write data and read data held
stable while it crosses. The slave holds ``ahb_hreadyout`` low in the data
phase until the core domain has done the access. The count of wait states
depends on the phase of the two clocks and is at most eight ``fab_clk``
cycles in func mode. A master must not depend on an exact count.

Every response is OKAY, including a refused command or binding write, except
in one case. While the core domain is in reset, as seen in the fabric domain,
the slave answers every transfer, one in progress included, with a two-cycle
ERROR response, raises no request and changes no register. The core reset is
seen in the fabric domain two or three ``fab_clk`` edges after it asserts in
the core domain, and is held there until the core domain has seen it come
back (specification, section 2). After ``core_rst_n`` rises, transfers get
ERROR for at most eight more ``fab_clk`` cycles and OKAY after that. The
window is longest after a reset of the minimum length.

During a fabric reset the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low and ignores transfers. A transfer whose address phase is
sampled at the fourth ``fab_clk`` edge after ``fab_rst_n`` rises, or later, is
served normally. An earlier one may be ignored.

10 Interrupt
============

``ahb_irq`` is high while any bit of IRQ_STATUS is set together with its bit in
IRQ_ENABLE. The level is formed in the core domain, synchronized into the
fabric domain and registered there, so it follows a change within four
``fab_clk`` cycles. The IRQ_STATUS bits are set by these events:

* ``move_done``, at step 8 of a move,
* ``bist_done``, when a BIST ends,
* ``ecc_corrected`` and ``ecc_uncorrectable``, when any partition reports one,
* ``refused``, when a command or a binding write is refused.

Software clears a bit by writing 1 to it. ``ahb_irq`` is low during a fabric
reset and follows the registers again after it. A core reset clears
IRQ_STATUS and IRQ_ENABLE.

11 Reset values at the ports
============================

Table 17 gives the outputs during reset. The top's outputs reach these values
at the third ``core_clk`` edge after ``core_rst_n`` falls, and the slice
outputs, which come from the partitions, at the sixth. The AHB-Lite outputs
reach theirs at the third ``fab_clk`` edge after ``fab_rst_n`` falls.

.. table:: Table 17. Outputs during reset

   ================================================  ======  ========================
   Output                                            Value   Reset
   ================================================  ======  ========================
   ``reqN_ready``, ``snpN_acready``                  0       core
   ``snpN_crvalid``                                  0       core
   ``slcN_req_valid``, ``slcN_snp_valid``            0       core
   ``slcN_wb_valid``, ``slcN_upd_ready``             0       core
   ``pwr_gate_req``                                  0x00    core
   ``ahb_hreadyout``                                 1       fabric
   ``ahb_hresp``, ``ahb_irq``                        0       fabric
   ================================================  ======  ========================

No port accepts a transfer while the logic behind it is in reset. After a core
reset ``reqN_ready`` and ``snpN_acready`` rise at the third ``core_clk`` edge
after ``core_rst_n`` rises, and the transfers then taken wait for credits until
the partitions have cleared their tags, about 260 cycles. The snoop latency of
section 6.3 holds from then on.
