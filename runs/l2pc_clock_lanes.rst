===================================================
Run l2pc_clock_lanes: clock lanes through the strip
===================================================

1. Question
===========

Commit 8e80718 replaces the forwarded clock, which each partition passed
from its own ``core_clk`` pin to the next partition outward, by three clock
lanes per partition (``thru_clk_in[2:0]`` to ``thru_clk_out[2:0]``, a
``BUFx12f`` at each end, section 7 of the specification). P3 and P4 take
their clock from the top; each partition farther out takes its ``core_clk``
from lane 0 of its inner neighbour, so that every copy's clock passes the
same number of lane hops as the top's delay chain allows for. Runs
``route_s7`` and earlier clocked P0 and P7 up to 214 ps after the top's
registers, which the slice inputs and flat timing paid for (design review,
cases 16 to 18).

This record answers three questions:

* Do the partition's stages still close with the lanes and the budgets of
  Table 18 of the specification (link inputs held for 0 ps)?
* What does a lane hop cost, at both corners?
* How far apart are each partition's registers and the top's after the
  top's tree, at both corners, against the allowance of Table 3 of the
  integration notes?

2. Method
=========

The partition and top flows of commit 8e80718 were run with ``make``, seven
threads a level. Rows ``part_cts_lanes1``, ``part_cts_lanes2`` and
``part_grt_lanes2`` of ``runs/runs.csv`` come from a working tree whose
scripts equal those of commit 8e80718, except that ``part_cts_lanes1`` held
the registered link inputs for -40 ps. The stages after global routing of
that working tree were stopped when its machine was replaced; they are
given in section 3.3 as far as they ran, and the full rebuild of
section 4 was made from a clean checkout of commit 8e80718.

Lane delays are those of the partition's ``report.tcl`` (clock pin of the
entry buffer to ``thru_clk_out[k]``). The register offsets are those of the
top's clock-tree report, line ``partition offset`` per copy, and of the
flat timing run.

3. Results of the first runs
============================

3.1 Partition clock tree
------------------------

With the registered link inputs held for -40 ps (``part_cts_lanes1``) the
tree stage ended at -38.9 ps of setup: hold repair put seven buffers on
``dn_req_line[1]`` (about 200 ps at the slow corner) against its 238 ps.
The link inputs come from a register in the neighbour, whose clock is at
least one lane hop earlier than this copy's, so a hold minimum below 0 ps
has no cause. With 0 ps (``part_cts_lanes2``):

* setup +0.1 ps, hold +9.8 ps, 29,389 cells;
* tree mean 261.9 ps at SS (spread 28.1 ps) and 155.7 ps at FF, behind the
  ``BUFx4`` driver of the SDC;
* lanes 94 to 97 ps at SS and about 58 ps at FF;
* latency file (``l2pc_part_latency.txt``) 229.3 ps.

3.2 Partition global route
--------------------------

``part_grt_lanes2``: the stage summary printed -139.2 ps setup and -26.1 ps
hold after repair and legalisation, with no overflow. The same database
read again with its route guides gave +9.1 ps setup. Global routing took
10 minutes.

3.3 Partition detailed route and ECO
------------------------------------

Detailed routing took 1 h 23 min on seven threads (1 h 59 min in run
``route_s7``). Violations by iteration: 16,317, 3,863, 2,803, 326, 73, 6, 2
and 0. Iteration 5 ran on one thread for 11 minutes.

Extracted before the ECO: setup -109.9 ps, hold -17.7 ps. The 134 SLVT
swaps of ``eco.tcl`` brought setup to -47.0 ps. The repair of
``route_eco.tcl`` estimated +2.0 ps setup and +10.0 ps hold with 93 new
cells and 206 nets to route again, and left 13 slew misses. Its detailed
router stayed at 8 violations through its later iterations and had not
ended when the machine was replaced.

3.4 Top clock tree
------------------

A trial of the top's tree on the tree views put the eight partition clock
pins at 383 to 390 ps at SS, behind delay chains of 12, 8, 4 and 0
``BUFx10`` stages, and the top's register tree behind 18 stages. Offsets
(partition registers minus top registers) were -5.5 to -12.7 ps at SS and
+9.2 to +43.9 ps at FF (scaled from the SS chain). At the fast corner the
top's chains, made of cells, shrink more than the lanes, whose delay is
mostly wire, so P0 and P7 exceed the +40 ps allowance at FF by about 4 ps.

The top's own flow on the same views (``make top-route``) placed the pins
at 385.7 to 395.1 ps (spread 9.4 ps) with setup -27.4 ps and hold -10.0 ps
after the tree, and -19.8 ps and -4.4 ps after global routing (30,211
cells). Its detailed router had reached its third iteration (8,211
violations) when the machine was replaced.

Views of the placed partition give ``core_clk`` 1,390 fF with no tree, so a
top balanced on them means nothing; the flow builds the top from the tree
views.

4. Rebuild from a clean checkout of commit 8e80718
==================================================

The partition and the top were built again with ``make part-tree-views``,
then ``make part-route`` and ``make top-route`` side by side, seven threads
each (rows ``part_route_lanes3`` and ``top_route_lanes3``).

* Partition, tree stage: latency file 229.3 ps again, the same figure as
  ``part_cts_lanes2``. Global route: -139.2 ps setup and -26.1 ps hold in
  the stage summary, as in ``part_grt_lanes2``; lanes 90.0, 107.4 and
  95.4 ps (slow, max) after global routing.
* Partition detailed route: 1 h 16 min 55 s on seven threads, 532% CPU.
  Violations by iteration: 16,317, 3,863, 2,803, 326, 73, 6, 2, 2 and 0.
* Top clock tree, on the tree views (``Partition clock`` lines of the tree
  stage's log), offsets of each partition's registers from the top's:

  ====  ==========  ==========  ==========
  Copy  Pin SS      Offset SS   Offset FF
  ====  ==========  ==========  ==========
  P0    388.8       -6.8        +43.1
  P1    386.7       -8.8        +32.1
  P2    383.2       -12.3       +19.9
  P3    380.0       -15.5       +7.9
  P4    379.5       -16.0       +7.4
  P5    382.2       -13.4       +19.1
  P6    386.4       -9.1        +31.7
  P7    388.3       -7.2        +42.7
  ====  ==========  ==========  ==========

  P3 and P4 are 0.5 and 1.0 ps earlier at SS, and P0 and P7 3.1 and
  2.7 ps later at FF, than the allowance of Table 3 of the integration
  notes. These are estimates from placement parasitics; the routed offsets
  come from the flat timing run, which this record does not yet hold.
* Top: tree stage -27.4 ps setup and -10.0 ps hold; global route -19.8 ps
  and -4.4 ps, 30,211 cells. Detailed route 58 min 9 s on seven threads.
  Violations by iteration: 24,316, 9,009, 8,211, 910, 105, 12, 7, 7 and 0.

5. Second rebuild, from a clean checkout of commit 6436f8a
==========================================================

The checkout of commit 6436f8a was built from an empty ``build/`` on a new
machine of the same kind (15 cores at 2.0 GHz): ``make part-tree-views``
from 18:02, then ``make signoff`` from 18:20, seven threads a level (rows
``part_route_lanes4`` and ``top_route_lanes4``).

* Every figure that section 4 gives came out the same to the last digit:
  the latency file (229.3 ps), the partition's global-route summary
  (-139.2 ps setup, -26.1 ps hold, 30,059 cells), the top's pins and
  offsets (the table of section 4), its tree and global-route summaries
  (-27.4 / -10.0 ps and -19.8 / -4.4 ps, 30,211 cells), and the routers'
  violations by iteration at both levels. The flows repeat exactly on a
  pinned thread count.
* The times did not. Partition global route 33 min 49 s; detailed route
  4 h 15 min 16 s at 519% CPU (iterations of 41.6, 53.5, 41.0, 35.6, 16.7,
  36.5, 7.0, 1.9 and 19.7 min; the sixth, at 6 violations, ran on one
  thread). Top tree stage 55 min 22 s, global route 32 min 41 s, detailed
  route 2 h 52 min 49 s (iterations of 34.2, 41.9, 36.7, 26.5, 11.4, 2.3,
  0.8, 0.5 and 11.4 min). Section 4's runs of the same scripts took 1 h
  16 min 55 s and 58 min 9 s, so this machine took 3.3 and 3.0 times as
  long. The partition's route time against the 3 h 14 min of the first
  run therefore depends on the machine, and is not yet shown to be under
  half of it.
* ``make signoff`` stopped after the partition's detailed route. ``make
  handoff`` builds the two levels with ``make -j2``, and the ORFS sub-make
  of each stage inherited the job server: the partition's stage started
  ``do-5_3_fillcell`` beside ``do-5_2_route``, which failed at once for
  want of ``5_2_route.odb``, and the stage failed once the router ended.
  The top's stage ran its targets in order by chance. Commit 383b5f4
  calls ORFS with ``-j1`` at both levels. The router's database was
  complete; the stage's remaining targets (``do-5_3_fillcell do-5_route
  do-5_route.sdc``) were run with the stage's own command line and its
  stamp written by hand, and ``make part-abstract`` went on from there.
* A second fault of ``make handoff`` lay ahead of it: ``handoff-views``
  copies the IR reports, which only the later ``ir-drop`` step of ``make
  signoff`` wrote. Commit f1542a1 runs ``ir-drop`` inside ``make handoff``
  before the views and takes its verdict from the logs in ``make signoff``
  (``make ir-drop-verdict``, seen to fail on a FAIL line and on a log cut
  short).

6. Partition ECO stage on the slow machine
==========================================

On the same machine, ``build/`` was found as section 5 had left it: the
partition routed, and its ECO stage stopped part-way, in its
detailed router's sixth iteration. ``make part-eco`` was started again
at 01:53 from the routed database (``5_route_routed.odb``), with
``PART_CORES=14`` on the command line, since it was at first the only run
on the machine (row ``part_eco_lanes5``).

* The swaps and repairs gave the same figures as before to the last digit:
  extracted setup -47.0 ps and hold -17.7 ps after the 134 SLVT swaps,
  +2.0 ps and +10.0 ps estimated after the repairs, 13 slew misses, 93 new
  cells, 206 nets routed again.
* The detailed router went through 1,931, 446, 382, 32, 14, 8 and 8
  violations. Its first four iterations ('optimization') took 16.9, 19.7,
  12.3 and 12.0 minutes on 14 threads; the next three ('guides tiles')
  28.1, 32.1 and 27.8 minutes at about 1.1 CPUs each, and the count stayed
  at 8, as it had in the first run of section 3.3. The run was stopped at
  04:42 in the seventh iteration, when three runs held 40 of the 47 GB of
  memory (its own peak 18.9 GB).
* Commit ff311ca ends each detailed-route pass of the ECO stage with
  iteration 4, the first of the slow kind, which took 32 violations to 14
  (the router counts from 0 and runs the last iteration named; the commit
  message's 'after four iterations' counts from 1 and leaves it out), and
  routes the nets in the violations left again in the next pass, up to
  four passes
  (``ECO_DRT_END_ITERATION=4 ECO_DRT_PASSES=4`` in ``PART_ECO_MARGINS``,
  which the stage key hashes). That stage was started at 04:25, on seven
  threads, in a second checkout with a copy of the routed partition
  (row ``part_eco_lanes6``); its results follow in the next record that
  uses them.

7. Partition ECO stage alone on the machine
============================================

The second checkout's run of section 6 (row ``part_eco_lanes6``) ended
with the session, in pass 2. ``make part-eco PART_CORES=14`` was started
again at 08:05 in ``/work/main`` with nothing else on the machine (row
``part_eco_lanes7``).

* Swaps, repairs and router counts were those of section 6 to the last
  digit. Alone, the router's iterations took 12.7, 14.5, 11.6, 12.7 and
  34.1 minutes (1,931, 446, 382, 32 and 14 violations); pass 1 took
  1 h 26 min against 2 h 16 min on seven threads beside the top's route.
* Pass 2 removed the wires of the 12 nets named in the 14 violations and
  went through 295, 61, 35, 15 and 15 violations in 46 min 46 s. The 15
  lay on the same nets and spots as the 14 (x 54 to 82 um, y 84 to 89 um):
  M2 spacing between the supply rails and the root nets of four gated
  clocks of ``u_queue`` (``clknet_0_u_queue.g_store[21].gated_clk`` and
  the like), which carry the tree's non-default rule of twice the spacing
  (``CTS_NDR_*``, 87 nets of the partition have one), two shorts between
  signal nets, one of them a new buffer's, and one cut spacing on V3.
  Cell area there is 56% in the routed database before the ECO, as over
  the whole partition, so the spot is not crowded with cells. The run was
  stopped at 10:33, since a third pass would route the same nets into the
  same spots.
* Commit d16a8fe changes what a pass after the first routes again: the
  violations' nets lose the non-default rule, which asks for more than
  the deck, and every net of the cells within ``ECO_DRT_HALO`` = 0.5 um
  of a violation's box loses its wire too (183 nets on the report of
  pass 2, read back on the routed database by the stage's own procedures;
  395 at 1.0 um). The report's box lines are now read, and an unread one
  stops the stage (seen once on a report with a malformed box). That stage
  was started at 10:39 (row ``part_eco_lanes8``).
* Pass 1 gave the same 14 violations, in 1 h 13 min. Pass 2 took the
  rule off five clock nets and removed the wires of 184 nets; its
  iterations went through 2,688, 550, 387, 112 and 63 violations in
  1 h 23 min, now on 41 nets: 11 gated clock nets of ``u_queue`` (six
  of them not in the earlier violations), one feed-through and 29 other
  signal nets (their boxes were not read). Pass 3 removed 400 nets and
  stood at 5,777, 1,212 and 830; the run was stopped at 14:20 as not
  converging.
  Routing more nets around the spot gave the router more to place there,
  not more room. The change was reverted in the next commit, which brings
  the stage back to the setting of run ``part_eco_lanes7`` (key
  ``eco.43cbd425308ede98``); neither setting has reached zero. The next
  tries, none of them run: the rule off the violations' nets alone, with
  no halo; the new cells kept out of the rows next to the gated clock
  roots of ``u_queue`` when they are legalised; or the hold buffers of the
  ``u_queue`` scan inputs placed at their drivers instead of their loads.
* Where the time goes. ``perf record`` on the router for 45 s in
  iteration 0 of pass 1 put 15% of the samples in
  ``frLayer::getMinSpacingValue`` and most of the named rest in the
  workers' set-up (``FlexGridGraph::initGrids`` and ``initEdges``,
  ``modMinSpacingCost*``, memory allocation); the maze search
  (``FlexGridGraph::search``) had 0.3%, but 54% of the samples fell in
  code without a symbol, so the split is not settled. Iteration 0 of the
  ECO cost about what iteration 0 of the full route did (40.9 against
  41.7 minutes, each on seven threads beside the top's detailed route),
  though it had 206 nets to route against 30,000: each iteration appears
  to set up every worker of the die, whatever is left to route. In
  iteration 4 (on one thread) 23% of the samples were in
  ``getMinSpacingValue``. The symbols are those of the installed binary,
  which has no frame pointers, so the callers were not read.

8. Partition ECO with the kept wires fixed
==========================================

Why the router went round in circles. In the detailed router of this
OpenROAD build, a net with existing wires is skipped by the first three
iterations (0 to 2) only: from iteration 3 on, and in every
``NEARDRC`` and ``DRC`` iteration, the nets named at a violation are torn
up and routed again like any other, the kept ones too. A net whose wire
starts with a ``FIXED`` path is never torn up, and with any fixed net in
the block, every later iteration that would tear up all nets of a tile
routes only the nets without a wire. In sections 6 and 7 the router
therefore also moved clock-tree wires next to the new ones, and the root
nets of the gated clocks of ``u_queue``, which carry twice the spacing,
found no room again beside the M2 supply rails.

Change (``flow/common/wire_type.tcl`` and ``route_eco.tcl``). Before the
detailed router runs, every kept wire is written again with the type
``FIXED``, the same operations in the same order; after the last pass the
same wires are written ``ROUTED`` again. A kept wire with an M1, M2 or M3
shape on a new, moved or resized cell stays ``ROUTED``, since it can block
the access to the new cell's pins. Each rewrite decodes the wire again and
stops the stage if any operation differs. On the routed database of run
``part_route_lanes4``, writing all 30,817 wires ``FIXED`` and back took
50 s and gave a database equal byte for byte to the one read. ``make
wire-type-cases`` draws a wire with paths, a via, a junction, a short, a
virtual wire, a patch and an extended end, writes it both ways, and
passes only when a changed wire and a wrong type are refused.

Run ``part_eco_fixed1`` (``make part-eco PART_CORES=14``, alone on the
machine, from 16:31):

* Swaps, repairs and cells as in sections 6 and 7 (93 new, 4 resized,
  8 moved; 113 wires removed, 206 nets to route). 30,176 kept wires were
  written ``FIXED``; 496 lie on the 105 changed cells and stayed
  ``ROUTED``, among them leaf nets of the register tree and of gated
  clocks of ``u_queue``, none of the gated clocks' root nets.
* Pass 1: 1,585, 149, 90, 13 and 4 violations (against 1,931, 446, 382,
  32 and 14 before), the iterations about 13 minutes each as before. The
  four left were shorts between signal nets on M2 and M3, none on a clock
  net or a supply rail; pass 2 removed the wires of their seven nets, two
  of them kept (``FIXED``) wires.
* Pass 2 went through 196, 32, 11, 6 and 6 violations in 1 h 5 min and
  then stopped the stage: two nets had no wire. They were the two kept
  nets whose ``FIXED`` wires pass 2 had removed, and four of the six
  violations sat on exactly the boxes of pass 1. The router keeps its own
  copy of the design from one ``detailed_route`` to the next in a session,
  so a net that it read as fixed stayed fixed to it after its wire was
  gone, and was left unrouted; the earlier stages' second passes (sections
  6 and 7), which came back to the same spots, likely met the same copy.
  The database of pass 1 was not written, so the run was lost.

Change. A pass after the first now runs in a session of its own: with
violations left, a pass writes ``5_route_eco_drt.odb`` (kept wires still
``FIXED``) and the pass file, and ``flow/part.mk`` starts the next session
with ``ECO_RESUME=1`` while the file is there. That session removes the
wires of the nets named in the violations, which the router then routes
again from the guides that the database keeps (30,817 of 30,818 nets of
the routed database hold guides), and writes ``ROUTED`` the kept wires
without a non-default rule that come within ``ECO_PASS_HALO`` = 0.2 um of
a violation, so that the router may move them there; the clock tree's
wires with a rule stay ``FIXED``. The last pass writes every wire
``ROUTED`` again. The resumed session was tried up to the router's call
on a copy of the routed database with every wire written ``FIXED`` and
the report of pass 1: it removed the five named nets found there and
opened 143 kept wires at 0.5 um.

Run ``part_eco_fixed2`` (the same command with this change, from 18:47):

* Pass 1 as in run ``part_eco_fixed1``, to the last digit: 1,585, 149,
  90, 13 and 4 violations; the stage wrote ``5_route_eco_drt.odb`` at
  20:22, 1 h 35 min after its start.
* Pass 2, in a new session, removed the wires of the seven named nets and
  opened 36 kept wires within 0.2 um; it went through 238, 31, 4, 3 and
  3 violations and ended at 21:17, with every net routed. All three left
  are M2 shorts of one new net, ``net7522``, the output of the slew
  repair's ``load_slew7688`` (``BUFx6f``), which drives 22 inputs over
  about 42 um by 16 um, against a gated clock net of ``u_queue`` and two
  signal nets near y = 88.5 to 88.9 um. In pass 1 the same net had two of
  the four shorts.
* Pass 3 removed the wires of the four named nets and opened 17 kept
  wires; it went through 220, 40, 18, 4 and 2 violations. Both left are
  M5 shorts at x = 66.77 um, y = 84.70 to 85.07 um, between ``net7522``
  and the signal nets ``_24684_`` and ``net3590``. Its neighbours on M5
  had stayed ``FIXED``, since only the M1 to M3 shapes of kept wires were
  compared with the violations' boxes.
* Pass 4, the last that the stage allowed, was running when the session
  ended; the machine was then replaced and its build folder, with the
  databases of every pass, was lost. Its outcome is not known.

9. Rebuild on a new machine, and the ECO routed in full
=======================================================

The machine was replaced after section 8, and its build folder went with
it. Both levels were built again from an empty build folder with the
committed scripts (``make part-tree-views PART_CORES=14``, then
``make part-route PART_CORES=7`` and ``make top-route TOP_CORES=7`` side by
side), on a machine about as fast as that of section 4:

* Partition (run ``part_route_lanes5``): synthesis to the tree views in
  11 min; tree +0.1 / +9.8 ps and global route -139.2 / -26.1 ps, as in
  run ``part_route_lanes4``; detailed route 1 h 26 min on 7 threads to
  zero violations (16,317, 3,863, 2,803, 326, 73, 6, 2, 2, 0).
* Top (run ``top_route_spine2``): tree, offsets and global route as run
  ``top_cts_spine1`` to the last digit; detailed route 1 h 10 min on 7
  threads to zero violations, the same counts by iteration as run
  ``top_route_spine1``. Synthesis to the routed top took 1 h 49 min.

Change to the ECO router (commits c1a1eec and 79f2739). Section 8 had the
passes among ``FIXED`` kept wires going from 4 to 3 to 2 violations, each
pass costing about as much as a full route, without reaching zero. Two
changes:

* A pass after the first now compares the kept wires with each violation
  on its own layer and the routing layers next to it (M1 to M3 only
  before, which had left the M5 neighbours of pass 3's two M5 shorts
  ``FIXED``). Not run yet: the partition no longer uses the passes.
* ``ECO_DRT_MODE=full``: after the repairs and the incremental global
  route, every signal wire is removed and the detailed router routes the
  whole block from the global routes, the kept nets' and the new ones', as
  the route stage does. ``flow/part.mk`` runs the partition's ECO so.
  Before the router runs, the stage checks that every net with two or
  more pins has its global route.

Run ``part_eco_full1`` (``make part-abstract PART_CORES=8``, beside the
top's route and then beside the trial below):

* SLVT swaps as before (134 cells; -109.9 to -47.0 ps on the extracted
  wires); repairs as in section 8 (93 new, 4 resized, 8 moved cells; slew
  misses 100 to 13, setup +2.0 ps and hold +10.0 ps in the resizer's
  estimate).
* Full detailed route in 1 h 41 min on 8 threads to zero violations
  (16,617, 3,938, 2,995, 331, 70, 21, 9, 9, 0), nine iterations, as the
  route stage took.
* Final stage: setup -1.5 ps at SS on one endpoint, hold +7.5 ps at FF,
  30,152 cells, 4,318.2 um2; register clock pins 238.9 to 314.9 ps at SS
  (mean 257.7) and 142.0 to 204.7 ps at FF (mean 154.7). Final stage and
  the three views in 5 min.

Run ``top_final_spine2`` (``make top-final TOP_CORES=7`` on the routed
partition's views): the ECO stage chose 1,068 SLVT swaps (estimate -62.9 to
-55.4 ps on the extracted wires), and the final report stopped with signal
11 in the GUI's clock tree viewer (``gui::ClockWidget::populate``), in the
stock step that saves pictures after every result had been written. The
top's ``final_finish.tcl`` now ends the session after its own reports
(commit after 79f2739), and run ``top_final_spine3`` wrote the GDS: setup
-13.3 ps at SS, hold +5.0 ps at FF in the stage's summary; partition clock
pins 353.2 to 366.9 ps at SS (spread 13.7 ps) and 219.4 to 247.8 ps at FF
(spread 28.4 ps).

Sign-off of both levels on these layouts (``signoff run``, seven cores
each, side by side; the partition's run again with ``--record`` once its
pending rows were brought up to date):

* Partition, SIGNOFF OPEN, 25 items passed, DRC, LVS, routing, ``rtl``,
  ``equiv``, ``sdc`` and the bench among them. Open: setup -1.5 ps at SS
  on 3 of 8,792 endpoints (``u_update.head[1]`` to
  ``u_lookup.g_p2[5].bypass_word_q[30]``, the macro read stage); clocks:
  port skew 56.8 ps at SS against 46.9 on 7 of 888 port registers, and
  clock-pin slew 91.9 ps at TT on 11 of 4,200 pins; 13 slew pins at SS up
  to 371 ps. Every output and every hold check met (hold +7.2 ps at FF);
  the rows of section 7's outputs no longer fail. Mean register latency
  257.7 ps at SS (skew 76.0 ps). The late registers hang at the far ends
  of leaf nets that run on M2 and M3: ``clkbuf_leaf_23_core_clk_regs``
  has 20 um on M2 and 44 um on M3, 18 ps of wire and 66 ps of slew at
  ``u_update.entry_set[0][1]`` at TT, and ``u_queue.g_store[8].tag_q[9]``
  sees 89.8 ps of slew behind a gate leaf buffer with 27.7 ps at its
  output. The leaf net had the same lengths by layer in the route stage's
  database, so the ECO's full route did not cause it.
* Top, first run: SIGNOFF FAIL on slack and record only because the
  pending rows still named the old misses. Setup -47.6 ps at SS on 32 of
  10,500 endpoints: 30 from ``req3_addr[32]`` to the select registers of
  request port 3 (-13.2 ps), and ``scan_in[0]`` and ``scan_in[28]`` to
  the ``scan_in`` pins of P0 and P7 (-42.9 and -47.6 ps) through the
  feed-throughs of up to three partitions, whose timing view keeps the
  scan flops' SI setup (83.8 ps) in func mode, where scan_en is held at 0.
  Hold met at every corner (+5.0 ps), the slice inputs of every partition
  included: the lanes and spines closed the -176.1 ps of run
  ``route_s7``. Clocks, DRC (234 windows), LVS, routing, IR (0.49% in the
  check's own analysis), power, bench, coverage and mutants pass; 51 slew
  pins and the ``tool:`` row of the slcN ports stay open.
* Top, second run with ``--record``, its pending rows brought up to date:
  SIGNOFF OPEN, 26 items passed; slack, electrical and levels open (the
  partition's own run does not pass).
* Own checks on these layouts: scan shift through all 36 chains (37,872
  flops), BIST on the final netlists, the level report (SLVT 10.59% of
  cells), the port buffer check (1,464 ports) and the IR analysis (VDD
  1.615%, VSS 1.779% at 1.25 times the workload's power) pass. Flat
  timing: every group inside and between the levels meets setup at SS;
  the ports group misses setup by 82.3 ps on 367 endpoints, counted from
  the mean over every register, and at FF the up links of P2 to P4 miss
  hold into the top's link repeaters by 9.3 ps on 22 endpoints. Routed
  offsets of the partitions' registers from the top's: -4.9 to +8.9 ps at
  SS, -5.3 to +24.9 ps at FF (P0 and P7 latest).

Trial (scratch, not a stage of the flow): ``route_eco.tcl`` with
``ECO_DRT_MODE=full`` on a copy of the routed top (run
``top_route_spine2``), after the threshold swaps chosen against the
partition's tree views. Its repairs took the slew misses of the estimate
from 47 to 4 and setup from -21.0 to -8.4 ps, with 62 new, 2 resized and 5
moved cells, and the full route ended at zero violations after 12
iterations in 1 h 22 min on 6 threads. The top's ECO stage does not run
these repairs yet.

10. Open
========

* The top's own and the partition's slack, clock and slew items above; the
  partition's tree (257.7 ps against 85 ps in Table 14).
* Flat timing's ports group and up-link hold at FF (above).
* The spread of offsets at FF (35.7 ps) comes from the top's delay chains,
  made of cells, against the lanes, whose delay is mostly wire. The
  allowance of Table 3 is not met at P0 and P7 at FF; the fix (a chain of
  the same make as the lanes, or a wider allowance carried into Table 18)
  is open.
* Trimming alone does not close it. P0 and P7 hang on chains of no stage
  and cannot be made earlier, so only the top's register chain can move
  them. A ``BUFx10`` stage of these chains shrinks to about half its slow
  delay at FF (the 12-stage chain of P3 against the three lanes of P0:
  8.8 ps apart at SS and 35.3 ps at FF). Holding the top's registers
  back by ``d`` ps at SS moves the offset of P0 by ``-d`` at SS and about
  ``-d/2`` at FF, so P0 fits Table 3 only for ``d`` between 6.2 and 8.2 ps
  (offsets of -14 and +39.5 ps at ``d`` = 7.2), which leaves about 1 ps at
  either end against estimates from placement parasitics; P3 and P4 would
  then need their chains about 8 ps later. A chain whose delay is mostly
  wire, as in the lanes, removes the cause.
