================================
Dagupan-L2PC integration notes
================================

1 Block
=======

Dagupan-L2PC is the power-collapse and snoop-routing engine of the GPU's L2.
It is delivered as one hard block ``l2pc_top``, a strip 1,165 um long and
100 um high. The strip is placed between the eight L2 data partitions to the
north and the GPU interconnect to the south, and each L2 partition lies
directly above the slice partition of the strip that serves it. The strip's
length was fixed at RTL freeze by the rule of the specification, section 6.1.

These notes give what the chip needs and cannot read in the hand-off views,
which are listed in section 12. Every measured figure here was read from the
layouts of run ``route_s6`` (scripts of commit e08aa52), the routed partition
of run ``part_route_s6`` and the routed top of run ``top_route_s6``, or from
the sign-off, flat timing and IR drop runs on those layouts. The hand-off
examples of section 12 come from the hand-off run on the layouts of commit
2da3967, since no hand-off was written from the newer ones.

The strip holds eight copies of the slice partition ``l2pc_part``, four on each
side of the top region. Table 1 gives their placement as read from the top's
final database. A location is the lower left corner of the placed outline, as
in DEF, and every copy is 131.922 um wide and 99.360 um high.

.. table:: Table 1. Partition placement

   ==========  ===========  ==========  ==========  ====================
   Instance    Orientation  x (um)      y (um)      Serves
   ==========  ===========  ==========  ==========  ====================
   u_part0     R0           3.504       0.384       slice 0
   u_part1     R0           140.448     0.384       slice 1
   u_part2     R0           277.344     0.384       slice 2
   u_part3     R0           414.288     0.384       slice 3
   u_part4     MY           618.774     0.384       slice 4
   u_part5     MY           755.718     0.384       slice 5
   u_part6     MY           892.614     0.384       slice 6
   u_part7     MY           1,029.558   0.384       slice 7
   ==========  ===========  ==========  ==========  ====================

The top region and its two channels lie between 546.210 um and 618.774 um.
The partitions of the west half face it with their inner (east) edge, and
those of the east half are mirrored so that their inner edge faces west.

2 Pins
======

Every signal pin is on M5 at the north or south edge of the die. No pin lies
on the east or west edge, and the chip routes no signal over the strip,
because M8 and M9 carry the supply straps. Table 2 gives the pins by
interface.

.. table:: Table 2. Pin sides and layers

   =====================================  ======  =====  ======  ==========================
   Interface                              Edge    Pins   Layer   x span (um)
   =====================================  ======  =====  ======  ==========================
   Slice N (``slcN_*``)                   north   183    M5      above u_partN, for
                                                                 example 47.676 to 91.644
                                                                 for slice 0
   Request streams 0 and 1                south   106    M5      557.964 to 568.044
   Snoop port 0                           south   56     M5      568.140 to 573.420
   Power controller (``pwr_*``)           south   16     M5      573.516 to 574.956
   ``core_clk``, ``core_rst_n``           south   2      M5      575.052, 575.148
   ``scan_en``, ``test_mode``             south   2      M5      575.244, 575.340
   ``scan_in``, ``scan_out``              south   72     M5      575.436 to 582.252
   ``fab_clk``, ``fab_rst_n``             south   2      M5      582.348, 582.444
   AHB-Lite (``ahb_*``)                   south   94     M5      582.540 to 591.468
   Snoop port 1                           south   56     M5      591.564 to 596.844
   Request streams 2 and 3                south   106    M5      596.940 to 607.020
   =====================================  ======  =====  ======  ==========================

The slice pins stand directly above the slice pins of their partition, so a
slice connection is a straight M5 stub through the north edge. The south pins
lie within the top region and within the middle third of the strip (388.3 um
to 776.7 um). The top's LEF holds every pin, and the floorplan file of the
hand-off holds these groups as read from the database (section 12).

3 Clocks
========

``core_clk`` and ``fab_clk`` enter at the south edge of the top region, at
x = 575.052 um and 582.348 um, and neither is divided inside the block.
``fab_clk`` is asynchronous to ``core_clk`` and clocks only the AHB-Lite slave
and its side of the crossing.

The top drives the clock of every partition from the root of its tree. On
each side it drives the clock pin of u_part3 (u_part4) and that partition's
three clock lanes, each through its own buffer beside the pin. The lanes are
buffered wires across each partition and carry the clock outward to u_part2,
u_part1 and u_part0 (u_part5, u_part6 and u_part7), as described in the
specification, section 7. The drivers hang on two clock spines, whose hops
are ``BUFx12f`` cells driving wires across the top region's rows, so that
every partition clock passes three hops of mostly wire, in the top or in
the lanes; short buffer chains trim all eight partition clock pins to the
same arrival at the slow corner, within 10 ps. The top's own register tree
hangs two hops further on the west spine and is held back by a chain of
buffers until the mean clock arrival at its registers equals that of the
partitions' registers at the slow corner, within 15 ps. The spines and
chains lie inside the strip and need nothing from the chip.

Table 3 gives the offsets of each partition's registers from the top's that
the design allows, with the mismatch of the clock lanes included. Measured
offsets will be given from the next routed run.

.. table:: Table 3. Register clock offset of a partition from the top (ps)

   ========  ==============  ============
   Corner    Earliest        Latest
   ========  ==============  ============
   SS        -15             +15
   FF        -15             +40
   ========  ==============  ============

The partition's own tree is 277.9 ps at the slow corner and 165.9 ps at the
fast one behind a ``BUFx4`` driver. The ``fab_clk`` registers are clocked at
65.4 ps (slow) and 38.8 ps (fast).

4 Slice interface
=================

4.1 Timing
----------

The slice interface budget of 330 ps, input and output, counts from the mean
clock arrival at the top's registers. The hand-off SDC names that reference
as a register clock pin (``-reference_pin``), so a chip timing run counts each
budget from the arrival that it computes at that pin. The slices must be
clocked from the same ``core_clk`` as the block's clock port and balanced to
the top's registers, not to those of their own partition.

The ``slcN_*`` ports wire straight into partition N with no buffer, so each
slice pin is timed inside partition N, whose registers are clocked within the
offsets of Table 3 of the top's. The partition's own budgets carry these
offsets (specification, Table 18). A slice can therefore count the budgets
of Table 8 from the top's registers at every ``slcN`` port, and its outputs
may change right at the clock edge of the top's registers.

4.2 Protocol
------------

The block keeps its duplicate tags correct only if each slice follows the
slice protocol of the interface specification, section 4.2. In short, a slice
must:

* present the tag update for each request within two cycles of accepting it,
  from its tag stage, writing nothing on a miss,
* write a filled line with one later FILL update, sent only when the fill has
  arrived and the victim's dirty data has left the slice,
* install the filled line, apply the request's write to it and release the
  victim only at the handshake of that FILL update,
* serve a forwarded snoop from its eviction or write buffer while the
  duplicate still shows the victim,
* serve a forward that names a line it has already let go by reading the line
  back from memory behind its own write-back, and answer it with an update
  that writes nothing,
* send the snoop data for every forward whose response promises it,
  CleanShared and CleanInvalid of a dirty line included,
* act on a snoop forward or walker command only if the way holds the tag that
  it carries, or, for a command with ``force`` = 1, on the set and way with
  its own tag, and answer each with exactly one update in order,
* apply a forward that it accepted before a request first,
* answer a drain command only when every fill and memory write that it
  accepted earlier has completed,
* hold its valid and ready outputs toward the block low while it is gated,
  and come out of power-up with no valid line.

5 Resets
========

``core_rst_n`` and ``fab_rst_n`` are active low and may assert and release
asynchronously. Each is synchronized inside the block by two flip-flops and
must be held low for at least four cycles of its own clock. The two can be
released in either order.

A core reset is the reset of the whole L2, so the slices must be reset with it
and come out of it empty. The top's outputs reach their reset values at the
third ``core_clk`` edge after ``core_rst_n`` falls, and the slice outputs, which
come from the partitions, at the sixth. ``pwr_gate_req`` resets low, which
withdraws a pending gate request, so the power controller must then power the
slice up and drop ``pwr_gate_ack``. The partitions clear their tags after the
reset, and requests and snoops wait for credits until the clear ends, about
260 cycles.

Requests and snoops that the block accepted before a core reset are dropped.
They are not delivered to a slice, and no CR response is sent for them. The
request and snoop masters must therefore be reset with the core.

A fabric reset alone resets only the AHB-Lite slave and its crossing, and the
core keeps routing. While the core is in reset the slave answers every
transfer with an ERROR response, so software on the fabric side must wait for
the core reset to end before it programs the block.

6 Memory and interconnect
=========================

The block's coherence also rests on two properties of the chip. The first is
a requirement. A dirty write-back that is already in a slice's eviction buffer
must reach memory before any later write of that line by a snoop master.
Otherwise a MakeInvalid that misses while a walker write-back is in flight
lets the old data overwrite the master's.

The second is an assumption. The interconnect starts a snoop to a line only
after every older snoop to that line has its response and its data. Snoops
that break it, such as two snoops of one line in one cycle or one sent while
the other's forward is pending, are answered as interface Table 15 gives. One
dirty owner of a line is kept only for snoops that meet the assumption.

7 Power controller
==================

The block and the chip's power controller use a level handshake per slice on
``pwr_gate_req[n]`` and ``pwr_gate_ack[n]``, both synchronous to ``core_clk``
with a budget of 420 ps. Table 4 gives the four phases.

.. table:: Table 4. Gate handshake

   =====  ===========================================================================
   Phase  Event
   =====  ===========================================================================
   1      The block raises ``pwr_gate_req[n]`` at the end of a move that leaves
          slice n with no bucket.
   2      The controller gates slice n and then raises ``pwr_gate_ack[n]``.
   3      The block drops ``pwr_gate_req[n]`` when slice n must take a bucket, or at
          a core reset.
   4      The controller powers slice n up, and drops ``pwr_gate_ack[n]`` once the
          slice is usable.
   =====  ===========================================================================

The controller changes ``pwr_gate_ack[n]`` only after ``pwr_gate_req[n]`` has
changed, and may take any time. The block waits for the acknowledge without a
time limit. It sends a slice no request and no snoop while either signal is
high.

8 Supply
========

The block has one supply pair, VDD and VSS, at 0.7 V, and is always on. The
slices that it gates lie outside it. Only the bumps over the strip feed it.
They are 16 um pads on a 50 um grid in two rows, at y = 25 um and 75 um from
the south edge, in 23 columns from x = 25 um to 1,125 um. VDD and VSS
alternate along each row and between rows, and the row at y = 25 um starts
with VDD at x = 25 um. The strip has 46 bumps, 23 of each supply, and the
chip's bump map must match this pattern.

The grid of the top uses an M9 mesh of 1.5 um straps across the strip, with
the straps of each net on a 5 um pitch, so every bump pad covers three straps
of its own net. M8 carries straps along the strip, and M7 carries straps
joined to the partitions' M6 supply pins. The partitions use M6 and M5 straps
and the M1 and M2 rails. The static IR limit of 3% per rail at 1.25 times the
peak power is shared as 2.0% in the top's grid and bumps and 1.0% in the
partition's grid. Table 5 gives the power on the peak workload and the
current at 0.7 V, from ``make ir-drop`` on the routed partition of run
``part_route_s6`` and the routed top of run ``top_route_s6`` (record "Static
IR drop at 1.25 times peak power", section "Layouts of run route_s6").

.. table:: Table 5. Power and current at the peak workload

   ==========================  ==========  ==========  ================
   Level                       Power       Current     At 1.25x power
   ==========================  ==========  ==========  ================
   One partition copy          23.6 mW     34 mA       42 mA
   Top's own cells             14.2 mW     20 mA       25 mA
   Strip, eight copies         202.6 mW    289 mA      362 mA
   ==========================  ==========  ==========  ================

The eight tag macros take 12.3 mW of each partition copy's power. The strip
draws about 13 mA through each VDD bump at the peak workload. At 1.25 times
that power the drop is 1.511% on VDD and 1.804% on VSS, the partition taking
0.459% and 0.381% and the top 1.052% and 1.423%. The top's worst point on VDD
lies in the top region's clock tree near its east channel, and on VSS at the
east end of P7's south edge. Both rails meet the limit, and the activity of
every pin of the top comes from the workload dump.

9 Scan
======

The block has full scan with 36 chains on the south ports. Table 6 gives the
chains as traced through the final netlists. Every chain shifts on the rising
edge of its clock.

.. table:: Table 6. Scan chains

   ==========  ==============  ===========  ======================  ===========
   Chain       Location        Clock        Length                  Polarity
   ==========  ==============  ===========  ======================  ===========
   4N to 4N+3  partition N     core_clk     1,050                   true
   32          top             core_clk     1,398                   true
   33, 34      top             core_clk     1,399                   inverted
   35          top             fab_clk      76                      true
   ==========  ==============  ===========  ======================  ===========

The chains hold 37,872 scan flip-flops, and no flip-flop is left off a chain.
A chain is inverted when it passes an odd number of flip-flops, because the
scan cell has only an inverting output. The scan fields travel to the outer
partitions as buffered wires in the lanes and bypass the lane registers, so
each chain holds only the flip-flops of its own partition or of the top. No
chain mixes clocks or ends on the first stage of a synchronizer.

To shift, the tester holds ``core_rst_n`` and ``fab_rst_n`` high and drives
``scan_en`` = 1 and ``test_mode`` = 1, with both clocks at 100 MHz and in
phase. A load takes 1,399 cycles, the longest chain. Every scan port has 20%
of the 10 ns period at the strip's boundary. ``scan_en`` also drives the test
enable of every clock gate. In the func mode ``scan_en`` and ``test_mode``
must be held at 0.

10 Memory BIST
==============

Memory BIST covers the 64 tag macros, one partition at a time, and is started
over AHB-Lite. Table 7 gives the registers that it uses (interface
specification, section 8).

.. table:: Table 7. BIST registers

   =======  ============  =========  ===============  ==========================================
   Address  Register      Bits       Field            Use
   =======  ============  =========  ===============  ==========================================
   0x008    COMMAND       [1]        start_bist       write 1 to start
   0x008    COMMAND       [6:4]      bist_partition   partition to test, written with start_bist
   0x004    STATUS        [1]        bist_busy        high while the BIST runs
   0x00C    IRQ_STATUS    [1]        bist_done        set when the BIST ends, write 1 to clear
   0x00C    IRQ_STATUS    [4]        refused          set when the command was refused
   0x010    IRQ_ENABLE    [1]        enable           raises ``ahb_irq`` on bist_done
   0x014    BIST_RESULT   [7:0]      fail             one bit per way, 1 for a failing macro
   0x014    BIST_RESULT   [10:8]     partition        partition of the last BIST
   =======  ============  =========  ===============  ==========================================

A BIST of partition p is started by writing COMMAND with ``start_bist`` = 1
and ``bist_partition`` = p. The command is refused, with ``refused`` set and no
other effect, while a move or a BIST runs or while slice p owns a bucket, so
software first moves the slice's buckets away. The partition runs March C- on
its eight macros at once, about 1,536 cycles. March C- leaves every word at
zero, the invalid entry, and no clear follows. When
``bist_done`` is set, BIST_RESULT holds the result. A result of 0 in ``fail``
with ``partition`` = p is a pass.

11 Port budgets
===============

Table 8 gives the external delays at the top's ports, counted from the mean
clock arrival at the top's registers (specification, section 9.3). Every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF. The
minimum delay is 0 ps for every port.

.. table:: Table 8. Port budgets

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

``core_rst_n`` and ``fab_rst_n`` are bounded to one period of their clock and
have no hold check, because each feeds only the two-flop synchronizer of its
domain. Paths between the two clocks are bounded to one core period with no
hold check, because each ends in a synchronizer or in data held stable under
the toggle handshake of the AHB-Lite crossing. In the shift mode every timed
port has 20% of the 10 ns period, and the same bounds use the 10 ns period.

12 Hand-off views
=================

``make handoff`` builds both levels and writes their views into
``build/handoff``, one folder for each level. Table 9 gives the content of
each folder.

.. table:: Table 9. Hand-off views

   ==================  ========================================================
   View                Content
   ==================  ========================================================
   GDS, LEF            layout, the top's with the partitions, and abstract
   Liberty             timing model at the slow, typical and fast corners
   Netlist             final Verilog netlist with the scan chains
   SPEF                extracted parasitics, one file, read at every corner
   SDC                 func and shift modes, every figure resolved
   Timing reports      setup and hold for each mode and corner, with the
                       slack through every port and the worst port paths
   IR reports          drop at 1.25 times peak power with the drop maps, and
                       the per-rail sum in the top's log
   Scan chain list     chain, length, scan ports, clock and polarity
   Floorplan           partition placement and pin groups (top only)
   ``MANIFEST``        every file with its commit and checksum
   ==================  ========================================================

The kit has one set of extraction rules, so each level has one SPEF. The top's
Liberty models are written from its final database in the func mode without
the input driver, one corner at a time. The SDCs come from the committed
constraints, read on the final database and written again, so the port
references name the register nearest the mean clock arrival at every corner.
The sign-off picks its reference at each corner alone, so port slacks in the
hand-off reports can differ from its figures by a few ps. In the hand-off of
the layouts of commit 2da3967 the partition's ``thru_up_out[42]`` shows -127.0 ps of setup at
the slow corner where the sign-off gives -127.8 ps, and ``dn_req_line[12]``
shows -0.2 ps, which the sign-off did not list. At the fast corner the top's
``scan_in[0]`` and ``scan_in[28]`` show up to -3.1 ps of hold in the func mode
and -2.1 ps in the shift mode.

The port tables of the top's setup reports give each of the 76 inputs that
the block does not read a slack equal to minus the arrival time at the port,
for example -1,169 ps for ``ahb_haddr[0]`` in the func mode at the slow
corner. These are the unused AHB-Lite inputs and the line offset and
``acprot`` bits of the request and snoop ports. No path from them is timed,
and the figures are not misses. The func SDCs of both levels hold
``scan_en`` and ``test_mode`` at 0 by case analysis.
In the shift mode, static timing passes no rising edge through a clock gate
whose test enable is held at 1, so the registers behind the clock gates are
not timed in the shift reports.

The tag macros' timing and power come from an abstract model with only a
typical corner, so figures that rest on them are estimates. The block has no
combinational path from an input to an output on its slice, request, snoop and
power ports, so no loop can form through it at the chip level.

13 Open items
=============

The block is not signed off. Table 10 lists the open items that bear on
integration, from the sign-off runs of ``part_route_s6`` and ``top_route_s6``
and from the flat timing run on the same layouts. Routing, DRC and LVS are
clean at both levels, and the static IR drop is within its limits.

.. table:: Table 10. Open items

   ===================================  ==========================================================
   Item                                 Figure
   ===================================  ==========================================================
   Partition setup, func, SS            -37.3 ps on 8 of 8,792 endpoints of the macro read stage
   Partition output setup, func         -57.0 ps at SS on 26 of 624 outputs; -8.6 ps at TT on
                                        the feed-through ``thru_dn_out[56]``
   Partition slew                       67 pins over 320 ps at SS, up to 512 ps at the exit
                                        buffers of five feed-throughs
   Top setup, func, SS                  -30.0 ps on 73 of 10,500 endpoints of the top's own
                                        logic
   Top hold, both modes                 -176.1 ps at SS and -168.5 ps at FF on about 280 to
                                        300 slice inputs of P0 to P2 and P5 to P7
   Top slew                             55 pins over 320 ps at SS, up to 563 ps on the
                                        top's inverters into the down links of P3 and P4
   Port buffers                         1,464 ``slcN_*`` ports wired to partition pins whose
                                        only load or driver is a buffer, which sign-off does
                                        not see through the partition
   Flat timing, func, SS                setup -43.4 ps inside the partition, -10.2 ps from a
                                        partition to the top and -30.0 ps inside the top; the
                                        slice ports -159.1 ps setup and -152.6 ps hold
   Flat timing, func, FF                hold -134.9 ps at the slice ports; every path between
                                        levels meets hold
   Levels                               the top stays open until the partition's own
                                        sign-off passes
   ===================================  ==========================================================

In these layouts each partition still passed its clock through one buffer to
the next partition outward, which clocked P0 and P7 about 300 ps after the
top. The slice port figures of Table 10 come from that offset, and the clock
lanes of section 3 replace the forwarded clock.
