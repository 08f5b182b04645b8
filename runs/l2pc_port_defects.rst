===========================================
Port defects after RTL freeze
===========================================

1 Defects and repairs
=====================

Five cases, each legal input by the documents, failed on the RTL of commit
4088ccb. All five were mended in one RTL change (commit 5457059), and each
has a test in the project's testbench that fails on the old RTL and passes
on the new one. The bench ran on three trees for this: the old RTL, the old
partition with the new top, and the new partition with the old top. Each
test fails only on the tree that lacks its own repair. A sixth case, a
gap in the repair of the second, was found on the mended RTL and mended in
the same pass (defect 6).

==  ========================================  =====================  ==========================================================================
#   Defect                                    Repair                 Test, and its failure on 4088ccb
==  ========================================  =====================  ==========================================================================
1   Update accepted at a snoop's P2 edge      ``l2pc_update``,       ``conflicts``, FILL at edges 2 to 7: ``FILL at edge 5, snoop to the
    not seen                                  ``l2pc_snoop_resp``    filled line: crresp 00000, expected 11001``
2   Second snoop passed a line the walker     ``l2pc_update``        ``walk``, sparse walk: ``walk, ReadUnique then ReadShared: second snoop
    had invalidated                                                  answered 11101, expected 00000``
3   Four-cycle core reset                     ``l2pc_top``,          ``core_reset``: ``snp1 returned 1 responses with no snoop owed``,
                                              ``l2pc_regs``          ``register 010 read 0000001f, expected 00000000``
4   Undefined snoop codes forwarded           ``l2pc_snoop_resp``    ``latency``: ``forward carried slc0_snp_type 0100, expected 0000``
5   COMMAND 0x03 started a move               ``l2pc_sequencer``     ``regs``: ``COMMAND 00000003 with both start bits, STATUS: register 004
                                                                     read ff000001, expected 00000000``
6   Second snoop passed a line the walker     ``l2pc_update``,       ``walk``, SNP update naming another way and held CMD update: ``walk,
    had invalidated, with a SNP update that   ``l2pc_snoop_resp``    held CMD update, ReadUnique then ReadShared: second snoop answered
    names another way or comes first                                 11101, expected 00000`` (on ed723d7)
==  ========================================  =====================  ==========================================================================

Defect 1. The update FIFOs are compared with the set in P1 and the match is
registered at the P2 edge, so an update accepted at that edge was neither
compared nor written before P3. The update being accepted now joins the
compare as the youngest entry. The forward list had registered its
newer-write match one edge early for the same reason; a slot now stops
overriding only for writes accepted at or after its P3 edge.

Defect 2. A lone CMD answer (``write`` = 1, state I) waits while the walker
reads the other sets. An SNP update with ``write`` = 0 for the same way used
to leave its FIFO at once, its forward left the list three cycles later,
and a second snoop read the unwritten old entry. Commit 5457059 made such an
SNP update wait behind an older CMD answer to its set and way, as a writing
one did. That was not enough (defect 6), and the repair of defect 6 took its
place.

Defect 3. The partitions take a core reset three cycles after the top, so
their credits, retires and responses from before it reached the top after a
four-cycle reset had ended there. The top now drops the up links' valid
fields and levels during the reset and for four cycles after it. The
fabric side of the AHB-Lite crossing took the reset after the core side had
left it, and the core side performed the last transfer again. The core
reset is now held toward the fabric domain until its synchronized copy
returns, and the core side of the crossing stays in reset until that copy
falls. The ERROR window after ``core_rst_n`` rises is now at most eight
``fab_clk`` cycles (interface 9).

Defect 6 came up after the partition of the first five repairs had been laid
out (run ``part_defects2``) and was mended in commit 8fd9a68, with its tests
in commit 5a11cd1. The repair of defect 2 compared the SNP update's own set
and way with the CMD answers already queued. An update with ``write`` = 0
carries no set or way that counts (interface 4.1), and the slice may present
a CMD answer after the SNP update (interface Table 12). In either case the
forward left the list before the invalidate was in the array. The partition
now counts the commands sent to the slice whose CMD answers have not left
their FIFO. A SNP update with ``write`` = 0 hands that count to the forward
that it answers, the forward list counts it down as CMD answers are
written, and entries leave in order once both the update and the count are
done. CMD answers pass the walker while a forward waits, and the SNP update
no longer waits in the main FIFO.

=====================================================  ===========  ===========
Round of ``walk`` (second snoop is a ReadShared)        ed723d7      8fd9a68
=====================================================  ===========  ===========
SNP update naming another way, ReadUnique first         11101        00000
SNP update naming another way, ReadShared first         11101        00000
CMD update held 60 cycles, ReadUnique first             11101        00000
CMD update held 60 cycles, ReadShared first             11101        01001
=====================================================  ===========  ===========

With the CMD update held and a ReadShared first, the second snoop is
answered from the listed forward's next state S (01001), as specification
4.3 states, since the invalid entry is not yet in the array. The rounds
failed in the same way with seeds 2, 3 and 11 on ed723d7 and passed with
seeds 1, 2 and 3 on 8fd9a68.

2 Function sign-off
===================

``signoff run --only lock,design,bench,mutants,coverage`` at each level,
first on the RTL and bench of commit d800d21 (runs ``part_func2`` and
``top_func``) and then on those of commit 681aed9, with the repair of
defect 6 (runs ``part_func4`` and ``top_func4``, signoff 1.6d, ``-j 3`` and
``-j 5`` beside the layouts):

==========================  ===============  ===============  ===============  ===============
Figure                      Partition        Top              Partition        Top
                            d800d21          d800d21          681aed9          681aed9
==========================  ===============  ===============  ===============  ===============
Bench                       15 of 15         16 of 16         15 of 15         16 of 16
Lines, branches             99.65%, 98.82%   99.62%, 98.51%   99.67%, 98.88%   99.63%, 98.56%
Mutants, main draw          29 of 30         29 of 30         29 of 30         29 of 30
Mutants, control draw       20 of 20         20 of 20         20 of 20         20 of 20
Snoop latency, walk         10, 256          10, 256          10, 256          10, 256
Requests a cycle            2.73             2.73             2.73             2.73
==========================  ===============  ===============  ===============  ===============

On commit 5a11cd1 (the repair of defect 6 with its first tests) the top's
draw left a new survivor, mutant 1: bit 1 of one forward-list slot's
command count inverted in its decrement (partition 4, slot 5). The tests
had only ever left a count of 0 or 1 to wait for. Commit 681aed9 adds
rounds in which two commands are outstanding when the forward is answered,
with the forward taking every slot of every list over eight rounds. With
the mutant applied by hand to a copy of the RTL, round 2 fails: ``walk,
round 2: ReadShared to slice 4 answered 11101 after the ReadUnique,
expected 00000``. The survivors of 681aed9 are partition 14 and top 28,
the same as on d800d21 (below).

The mended RTL changed the draws, and five new survivors came up. Each was
applied by hand to a copy of the RTL and given a test, except one:

==============  ==========  ===================================================================
Survivor        Run         New stimulus and check, and the failure under the mutant
==============  ==========  ===================================================================
Partition 16    conflicts   The forward list filled nine snoops at a time for eight rounds,
                            so every slot is the oldest of a full list once: ``full list,
                            round 2: partition 6 sent 9 forwards on eight snoop credits``
Top 5           ecc         Each check bit of each way written back once as 0 and once as 1:
                            ``ECC_COUNT corrected went from 258 to 259``
Top 95          ecc         Another way of the set written around a corrected read, for
                            each index bit: ``ECC_COUNT corrected went from 102 to 107,
                            expected 106``
Top 104         bist        A BIST of partition 0 as well as of partition 5: ``BIST of
                            partition 0 never finished``
==============  ==========  ===================================================================

Top 28 (the first stage of the core side's request synchronizer samples
during the crossing's reset) is argued equivalent. The fabric side holds
its request toggle at 0 while it sees the reset, and needs two more
``fab_clk`` edges (5 ns) after the reset falls to raise it. The core side
leaves the crossing's reset at most about 2.8 ns after the same fall, so
the first stage holds 0 at every release. The runs ``core_reset``,
``fab_reset`` and ``regs`` gave logs identical to the unmutated design.
Partition 14 (BIST address select) survives as in earlier passes.

The request rate of 2.73 (2.72 before) comes from the slice models, which
now leave a core reset through two flops as the block does.

3 Layout
========

3.1 RTL of commit 5457059
-------------------------

Both levels were laid out again from the RTL of commit 5457059 with the
flow of commit 4088ccb, on 7 threads each side by side.

Run ``part_defects1`` (``make part-tree-views``, then ``make
part-abstract``, PART_CORES 7):

===========================  ===========================================
Stage                        Result (setup / hold worst slack, estimate)
===========================  ===========================================
Synthesis to tree views      11 min; tree -47.9 / -45.1 ps before
                             repair, -14.6 / +9.7 ps after
Global route                 -46.9 / +9.0 ps, worst ``thru_dn_in[208]``
                             to ``lane_dn[87]``
Detailed route               0 violations, about 1 h 10 min
ECO stage                    88 SLVT swaps; repairs to +5.5 / +2.8 ps;
                             full route to 0 violations in about 50 min
Final stage                  42 swaps, then setup -41.3 ps on the routed
                             ECO wires; the second round of repairs
                             estimated -7.4 ps (TNS -21.4 ps) at
                             ``thru_dn_out[211]``, a feed-through, and
                             hold +10.0 ps; slew estimate 304.7 ps at
                             ``scan_out[1]`` and 301.0 ps at
                             ``thru_dn_out[253]`` against the 288 ps of
                             the limit less its margin
===========================  ===========================================

Run ``top_defects1`` (``make top-route``, TOP_CORES 7, on the tree views of
``part_defects1``): tree -3.7 / +9.9 ps, global route -2.3 / -2.0 ps, and
92 violations left in detailed route.

Both runs were stopped with their machine, the partition in the second
round's incremental route and the top in detailed route, and nothing of
them was kept. They were run again from the same commit as runs
``part_defects2`` and ``top_defects2``, on 7 threads each.

Run ``part_defects2`` repeated ``part_defects1`` to the last digit through
the second round's router (0 violations), and then stopped: ``route_eco:
the design has unrouted nets after pass 1``. The same session run again
with a copy of ``route_eco.tcl`` that lists such nets named nine two-pin
nets of the hold-buffer chains on the down lane's inputs (``net8822`` to
``net8988``, 0.5 to 55 um long), none with a global route: the
incremental global route had given them no guide, after the setup
repair's failed rebuffering around them (RSZ-0075), and the detailed
router leaves a net without a guide open. A global route of the whole
block on that database (3 s) gave all nine their guides. Commit 8d9cc26
does this in the incremental mode of ``route_eco.tcl`` whenever a net to
be routed has no guide, and stops the stage if one is still without. The
ECO stage's database was kept: that stage routes in full mode, which the
change does not touch, so its stamp was carried over to the new key by
hand; ``make`` from the committed files takes the same path.

The final stage then ran to its end (about 40 min):

=============================  ===========================================
Step                           Result
=============================  ===========================================
Swaps on the ECO's routes      42 cells; setup -41.3 ps, hold +6.2 ps
Second round of repairs        25 new cells, 19 resized, 45 moved; setup
                               -7.4 ps (TNS -21.4 ps), hold +10.0 ps in
                               the estimate; 9 nets given guides by the
                               whole-block global route
Incremental route              148 nets, 0 violations after pass 1
Swaps on that result           none chosen
Final report                   setup -13.6 ps, TNS -36.0 ps; slew slack
                               +36.9 ps
=============================  ===========================================

Its sign-off (``signoff run signoff/l2pc_part.toml -j 8``) ended in
SIGNOFF OPEN with one pending row, and 28 items passed, among them clocks
(mean register clock arrival 255.8 ps at SS, spread 41.3 ps, port skew
23.3 ps), electrical, hold (+8.7 ps at FF), routing, DRC, LVS, gate
simulation, equivalence and IR. The open row: setup -14.8 ps at SS on 5
of 624 outputs, ``thru_dn_out[200]`` to ``[235]``, each the down lane's
register ``u_link.lane_dn[*]`` through two or three hold buffers (about
56 ps of the 160 ps that the output's budget leaves), which the hold
repair inserted for the output's hold budget of -40 ps. The earlier
misses of run ``part_eco_leaves1`` (the 491 ps input net and the sibling
clock leaves) do not come back, and their pending rows were removed.

Run ``top_defects2`` (``make top-route`` on the tree views of
``part_defects2``, which are those of ``part_defects1``) repeated the
stage figures of ``top_defects1`` and routed to 0 violations in about 3 h
beside the partition. Its ECO stage against the partition's final views
(``make top-final``) estimated setup +10.1 ps and hold +10.0 ps after its
repairs, with 11 slew misses, and was in its full route when this record
was written; the top's sign-off and the own checks on the final netlists
have not run on the mended RTL.

3.2 RTL of commit 8fd9a68
-------------------------

After defect 6 both levels were laid out again from the RTL of commit
8fd9a68 (``make part-tree-views``, then ``make part-abstract`` and ``make
top-route`` side by side, 7 threads each), as runs ``part_defects3`` and
``top_defects3``. The stages up to the ECO stage ran with the scripts of
commit 8d9cc26:

===========================  ===========================================
Stage                        Result (setup / hold worst slack, estimate)
===========================  ===========================================
Synthesis to tree views      12 min; tree -29.2 / -53.2 ps before
                             repair, -5.7 / +10.0 ps after, 31,349 cells
Global route                 -9.3 / +8.1 ps, 31,702 cells
Detailed route               0 violations, about 1 h 5 min
ECO stage                    extracted -9.2 / +5.2 ps; 35 SLVT swaps to
                             -3.4 ps; repairs to +2.7 / +2.7 ps; full
                             route to 0 violations in about 1 h 10 min
Final stage, swaps           extracted -52.7 / +7.4 ps on the ECO's full
                             route; 51 SLVT swaps to -23.4 ps (TNS -70.1)
===========================  ===========================================

The final stage's second round of repairs stopped five times:

1. With the scripts of commit 8d9cc26, the setup repair stopped with
   RSZ-0074 (``Failed to build tree from global routes for pin
   'u_link.lane_dn\[104\]$_DFF_P_/QN' ... found route to 1 pins, expected
   2``) while it rebuffered a down-lane register output, after EST-0026
   warnings on the nets of moved port buffers.
2. With a global route of the whole block in place of the route stage's
   guides (commit cae7864), the EST-0026 warnings went, and the repair
   stopped with RSZ-0074 again on ``u_link.lane_dn[69]``. Without
   rebuffering in that round (commit e3c2169) the estimate reached +3.5 /
   +7.4 ps, with 14 new, 16 resized and 26 moved cells, but the
   incremental detailed route from the new guides stayed at 226
   violations through its iterations and left nets open (``the design has
   unrouted nets after pass 1``).
3. With the route stage's guides again (commit 56f2a1c), the setup repair
   crashed (signal 11) in buffer removal, in ``Resizer::stitchTrees``,
   which builds buffer trees from the same incomplete global routes.
4. Without rebuffering or buffer removal (commit 7821dd4), the estimate
   was +3.5 / +7.4 ps again. Twelve new nets had no guide and got one
   from the whole-block global route of commit 8d9cc26, and the
   incremental detailed route stayed at 295 violations (148 shorts, 86
   end-of-line keep-outs, 25 spacing, 19 cut spacing) beside the moved
   port buffers at the west edge, among kept wires written FIXED, and
   left nets open.

5. With kept wires within 1 um of a new, moved or resized cell open to
   the router (``ECO_FIX_HALO=1``, commit 0be9249), 2,238 kept wires
   stayed open, and the route stayed at 297 violations in the same way.
   Most fell on the twelve nets that only the whole-block global route had
   given guides and on nets beside them (``net4300``, 48 violations).

The sixth try (commit 15957f0) routes the whole block again in that round
(``ECO_DRT_MODE=full``), as the ECO stage does, with the sizing-only setup
repair (``ECO_SETUP_SIZING_ONLY=1``). The full mode now takes the same
whole-block global route as the incremental one when a net has no guide
(122 nets in this round); before, it stopped. It ran to its end:

=============================  ===========================================
Step                           Result
=============================  ===========================================
Second round of repairs        14 new, 16 resized, 24 moved cells, 3
                               swaps; estimate +3.5 / +7.4 ps, 7 slew
                               misses
Full route                     0 violations in about 1 h
Swaps on that result           extracted -63.9 / -5.6 ps; 74 SLVT swaps
                               to -42.5 ps
Final report                   setup -49.4 ps (TNS -402.4), hold -4.9
                               ps; 31,840 cells, 4,533.3 um2
=============================  ===========================================

The full route replaced the wires on which the round's repairs had been
timed, as the ECO stage's full route had done (+2.7 ps in its estimate,
-52.7 ps extracted). The worst path in the final report is
``thru_dn_in[221]`` to ``u_link.lane_dn[100]``, whose input net has 126 ps
of wire and 384 ps of slew at the D pin.

Its sign-off (``signoff run signoff/l2pc_part.toml -j 8``, signoff 1.6d)
ended in SIGNOFF FAIL with 26 checks passed, clocks (mean register clock
arrival 274.0 ps at SS, spread 59.1 ps, port skew 30.4 ps, clock slew
41.8 ps), routing, DRC, LVS, equivalence, gate simulation and IR among
them, and three failed:

* slack: setup -39.6 ps at SS on 16 of 9,026 endpoints, all from
  ``thru_dn_in`` into ``u_link.lane_dn[*]``; hold -5.6 ps at FF on 16 of
  them (-0.4 ps at SS and -0.9 ps at TT on one); output setup -12.0 ps on
  6 of 624 outputs, worst ``u_link.lane_dn[16]`` to ``thru_dn_out[137]``;
* electrical: 23 pins over the 320 ps slew limit at SS, worst
  ``wire2602/A`` at 462 ps;
* record: the figures of run ``part_defects2`` in ``runs/signoff.csv``.

With rows for those misses in ``signoff/pending`` and the new figures in
``runs/signoff.csv``, a run of those three checks alone read open, open
and passed. This layout is worse than that of ``part_defects2``, which
had closed all but the output row, and the second round needs a route
that keeps the repaired wires. The top's ECO and final stages (``make -o
part-abstract top-final``) started on the new views and were running when
this record was written.

A third round was tried on a scratch copy of that result (the same
``route_eco.tcl``, incremental mode, sizing-only setup repair, margins of
10 ps, 7 threads) and stopped before its detailed route:

=============================  ===========================================
Step                           Result (estimate on the extracted wires)
=============================  ===========================================
Before                         setup -42.5 ps (TNS -244.1), hold -5.6 ps,
                               23 slew misses
Slew and capacitance repair    11 slew misses
Setup repair, sizing only      setup +3.1 ps (TNS 0.0)
Hold repair                    172 buffers; hold still -5.6 ps
Buffers halfway on 14 long     setup +4.8 ps, hold -22.5 ps, 9 slew
nets                           misses
Incremental global route       15 new nets without a guide, so the whole
                               block was routed globally again, as in the
                               stuck routes above
=============================  ===========================================

Two things stopped it. The halfway buffers come after the hold repair and
shorten the long input wires at FF as well, so that hold ended 17 ps
worse than it began; and the unguided nets were those of the stuck
routes.

The database places all 115 down-lane registers within 20 um of the west
edge, beside their ``thru_dn_out`` pins, while their ``thru_dn_in`` pins
are on the east edge at x = 131 um, so each input path crosses the whole
partition (``place5546`` at x = 98.8 um drives ``u_link.lane_dn[100]`` at
x = 0.4 um); the 28 up-lane registers lie between x = 80 and 131 um, at
their output end too. Whether placing them between their pins would help
was judged at global route in a scratch run (``lane_mid1``, ``make
part-grt`` from the floorplan of ``part_defects3``, 7 threads, 17 min),
in which all 143 lane registers were held mid-way across the core, in the
row of their input pin, through global placement. It is worse: tree
-19.0 / +9.6 ps (against -5.7 / +10.0), global route -31.5 / +10.0 ps
(against -9.3 / +8.1), the worst path ``u_link.lane_dn[77]`` to
``thru_dn_out[198]``, whose 66 um of wire to the west edge (41 ps, 128 ps
of slew) does not fit the 160 ps that the down lane's output budget leaves
between register and pin. At global route the placer's choice leaves
about 8 ps on each side of the down lane, so the input misses come from
the detailed wires of the second round's full route, not from the
placement, and the change was not kept.

Each time, the ECO stage's database was kept: that stage routes in full
mode, which none of these changes touches, so its stamp was carried
over to the new key by hand, and ``make`` from the committed files takes
the same path.

Run ``top_defects3`` (``make top-route`` on the tree views of
``part_defects3``): tree -8.8 / +10.0 ps, global route -2.0 / -5.1 ps,
detailed route to 0 violations in 2 h 40 min beside the partition.

3.3 Top of the RTL of commit 8fd9a68
------------------------------------

Run ``top_defects3`` went on with ``make -o part-abstract top-final`` on
the final views of ``part_defects3`` (7 threads, 1 h 57 min; an earlier start
was stopped with the machine before its end):

=============================  ===========================================
Step                           Result
=============================  ===========================================
ECO stage, swaps               extracted -41.7 / -16.6 ps; 499 SLVT swaps
                               to -33.1 ps
Repairs                        slew misses 51 to 9; setup repair -33.1 ps
                               (TNS -174.9 to -133.0); hold repair to
                               -1.4 ps; one long net buffered; 149 new, 31
                               resized, 28 moved cells
Full route                     0 violations, detailed route 1 h 46 min
Swaps on that result           extracted -32.5 / -1.7 ps; 39 SLVT swaps
Final report                   setup -11.8 ps (TNS -186.2), hold +7.6 ps;
                               29,890 cells, 4,176.8 um2; partition clock
                               pins 353.1 to 385.9 ps at SS, 218.8 to
                               249.1 ps at FF, on the tree views
=============================  ===========================================

Its sign-off (``signoff run signoff/l2pc_top.toml -j 8``, signoff 1.6d,
32 min, out folder ``build/signoff/l2pc_top5``) ended in SIGNOFF FAIL with
25 checks passed (DRC, LVS, routing, clocks with a mean register arrival
of 622.5 ps at SS, skew 22.9 ps, port skew 10.3 ps and clock slew 32.9
ps, power 194.6 mW, IR 1.37%, bench, coverage, mutants and gate
simulation among them) and three failed:

* crossings: the AHB crossing's synchronizers are cleared through a gate
  of the crossing reset of defect 3 (``core_rst_crossing``, the reset
  returned from the fabric side, the fabric reset taken by the core), which
  the check does not count as a reset between two stages; and the 32
  ``scan_in`` ports into the partitions' chains are asynchronous to it,
  since func mode cuts their setup. The two synchroniser entries now name
  those registers under ``gated_by``, and a new entry of scheme ``other``
  covers the scan inputs (``make scan-in-cone`` passes on the final
  netlists). A run of that check alone then passed, 9 of 9;
* slack: setup -26.4 ps at SS on 5 of 10,476 endpoints (``slc4_req_ready``
  and ``slc5_req_ready`` -26.4 ps, ``slc2_req_ready`` -13.2 ps,
  ``slc3_req_ready`` -0.2 ps, one path of the bind table -0.2 ps); hold
  -5.3 ps at FF on 5 of 10,507 (``slc7_upd_tag[15]``, ``slc7_upd_valid``,
  ``slc7_upd_tag[23]``, ``slc0_upd_tag[15]``, ``slc0_upd_valid``). Each is
  a slice input wired straight to its partition pin, so its slack is the
  port budget against its partition's clock, and those clocks reach the
  pins 45.1 ps apart at SS on the final views (below): P4 and P5
  earliest, P0 and P7 latest;
* record: the figures of run ``top_final_spine3``.

The slice inputs' slack follows the clock arrival at their partition's
pin. ``make top-partition-clocks`` (``flow/l2pc_top/partition_clocks.tcl``,
38 s), which reads the final database with the final views and the
extracted parasitics at each corner, as sign-off does (the flow's final
report reads the tree views instead), gave:

=========  ==============  =========  ==========  =============  ===========
Partition  Delay chain     Stages     Pin at SS   Pin at FF      Slice in,
                                      (ps)        (ps)           setup/hold
=========  ==============  =========  ==========  =============  ===========
P0         u_part3_lane2   0          398.4       277.8          +13.4/-2.3
P1         u_part3_lane1   3          397.1       262.4          +11.6/+13.5
P2         u_part3_lane0   5          369.3       230.8          -15.5/+46.4
P3         u_part3_clock   5          384.1       247.2          -2.5/+28.4
P4         u_part4_clock   6          356.3       222.0          -28.7/+54.9
P5         u_part4_lane0   5          355.6       220.4          -28.6/+57.1
P6         u_part4_lane1   3          388.9       256.4          +3.6/+19.7
P7         u_part4_lane2   0          400.7       279.8          +15.5/-4.5
=========  ==============  =========  ==========  =============  ===========

The chains were balanced at the tree stage on the partition's tree views,
on which the final report reads P0's pin at 362.2 ps and P7's at 364.5 ps
at SS; on the final views P0 and P7, behind three lanes and with no stage
of their own, are the latest, 45 ps after P5. The early side cannot be pulled in, so the
fix is more stages for P1 to P6 and for the top's register tree.

``make top-clock-trim-trial`` (``flow/l2pc_top/clock_trim_trial.tcl``, run
``top_clock_trim_trial1``, 52 s, an estimate that writes nothing) adds a
``BUFx10`` after each chain's last stage for every 22 ps that its pin
arrives before the latest (one each for P2, P3 and P6, two each for P4
and P5), trims their sizes, and times the result with the new nets
unextracted. The pins then arrive at 393.8 to 403.9 ps at SS, and the
slice inputs of every partition meet setup by 7.5 ps or more. Hold at
FF stays at -2.3 and -4.5 ps into P0 and P7, whose pins are unchanged
(277.8 and 279.8 ps against 244.8 to 264.9 for the others), and the
worst setup elsewhere becomes -1.4 ps, into ``u_snoop_port0.fifo[6]``.
So the stages close the setup side; the hold side needs the reference
that the slice inputs count from, the top's registers, a few ps later at
FF, which costs setup at the slice inputs, or P0 and P7 earlier.

The electrical rows (19 slew pins at SS, worst 327 ps; port buffers, a
``tool:`` row) and levels stand open. With the new pending rows, a run of
crossings, slack, electrical, levels, exceptions, constrained, sdc, clocks
and record with ``--record`` (out folder ``build/signoff/top5_rec``)
read passed, open, open, open and passed (clocks, constrained, exceptions,
sdc) and wrote the seven figures of those checks to ``runs/signoff.csv``;
the others of the full run lie within 2% of the recorded ones. A whole
run with the new entries and rows (``signoff run signoff/l2pc_top.toml -j
7``, 35 min, commit 901f839, out folder ``build/signoff/l2pc_top6``) then
ended in SIGNOFF OPEN, with 27 checks passed and slack, electrical and
levels open on their rows.

The own checks on the final netlists of both runs (at commit ea4fce6):

=========================  ==============================================
Check                      Result
=========================  ==============================================
``make flat-timing``       FAIL, 12 min. func slow: ports -67.1 ps on 926
                           endpoints, one top path -0.2 ps, every other
                           group met (inside the partitions +4.7 ps);
                           func fast: hold -4.1 ps on 88 endpoints inside
                           the partitions, -10.4 ps on 69 slice inputs
                           into P0 and P7; the partitions' mean register
                           arrivals -22.3 to +18.4 ps from the top's at
                           SS, -23.9 to +32.5 ps at FF; shift: the same
                           hold misses, 25,602 endpoints behind clock gates
                           unconstrained
``make scan-shift``        PASS, 36 chains, 38,814 scan flops
``make bist-gates``        PASS, 0 errors in 9,381 cycles
``make level-report``      FAIL on part_utilization, 58.2% against the
                           band of 48 to 58%; channels pass; SLVT 10.90%
``make ir-drop``           PASS: VDD 1.623%, VSS 1.757% at 1.25 times the
                           workload's power (partition 0.406% and 0.386%,
                           top 1.217% and 1.371%)
``make port-buffer-check`` PASS, 1,464 port bits
``make scan-in-cone``      PASS, 36 ports
=========================  ==============================================

4 Not done or not checked
=========================

* A second core reset that starts within the ten or so cycles of the
  previous one's handshake can, with a slow synchronizer and a transfer
  starting in a one-cycle window, let the core side act on a toggle of the
  fabric side before the fabric side has taken the new reset. A stress run
  of back-to-back resets with gaps of 0 to 40 cycles never hit it. A
  stricter handshake needs the fabric reset to clear a synchronizer, which
  lengthened the ERROR window after power-up, and was not taken.
* The partition's mutant 14 (the BIST address select) still survives; it
  is visible only at the partition's own ports.
* Undefined snoop codes at the partition's own ``dn_snp_type`` are tested
  only through the top, since the bench has no partition-level harness.
* The top of run ``top_defects3`` misses setup and hold on nine slice
  inputs, from the spread of its clock at the partition pins, and slew on
  19 pins (section 3.3), each a row of ``signoff/pending``; flat timing and
  the level report fail on the final netlists.
* The partition of run ``part_defects3`` misses setup, hold, output setup
  and slew (section 3.2), each a row of ``signoff/pending``.
* With the CMD update held and a ReadShared first, the second snoop is
  answered 01001 from the listed forward, not 00000 (section 1, defect 6).
  The wait of a forward covers every earlier command, not only those to
  its set and way, and the message model, with one update queue, does not
  exercise it.
