=======================================================
Partition view derate, clock leaves and the ECO's tail
=======================================================

1 Hold through the partition's timing view
===========================================

Flat timing on the layouts of runs ``part_eco_full1`` and
``top_final_spine3`` missed hold by 9.3 ps at FF from P3's up link into the
top's link repeaters, where the top's own sign-off, which times each
partition copy by its Liberty view, had kept +9.0 ps on the same endpoint.
The view holds one delay per arc, and ``write_timing_model`` writes it from
the late path. A session on the partition's final database at FF with the
view's SDC gives, from ``core_clk`` to ``up_bist_fail[0]``::

    path type   arrival   (derated)
    min         190.5 ps  early 0.95
    max         219.1 ps  late 1.05
    view arc    209.1 ps  at 1.44 fF, 219.6 ps at the 10.8 fF of the SDC

The top then applies its early derate of 0.95 to the late arc (198.6 ps),
18 ps later than flat timing's early path (181 ps from the partition's
clock pin). Written again with every derate set to 1.0, the view came out
byte for byte the same, so the arc cannot be moved from inside the view
session.

The top's SDCs (both modes) now give the data arcs of the partition copies
an early derate of 0.86 in place of 0.95 (``set_timing_derate -early
-cell_delay -data``, on the leaf instances of ``l2pc_part`` only, so flat
timing, which reads the copies as netlists, keeps the common derate). The
clock lanes are clock arcs and keep 0.95. Read again on the routed top of
run ``top_final_spine3`` with the derate:

==========================================  ===========  ==========  ============
Endpoint (hold, func, FF)                   View before  View after  Flat timing
==========================================  ===========  ==========  ============
``g_link[3].g_repeat.u_repeat_up.q[18]``    +9.0 ps      -9.9 ps     -9.3 ps
``g_link[4].g_repeat.u_repeat_up.q[1]``     +21.4 ps     +2.5 ps     +3.4 ps
``g_link[2].g_repeat.u_repeat_up.q[5]``     +91.8 ps     +65.3 ps    +66.6 ps
==========================================  ===========  ==========  ============

The top's flow and its sign-off now see those misses and repair them.
Setup at the top still takes the late arc with the late derate on top, 5%
pessimistic on a partition's outputs.

2 scan_in in functional mode
============================

The top's sign-off of run ``top_final_spine3`` missed setup by 42.9 and
47.6 ps from ``scan_in[0]`` and ``scan_in[28]``, which reach the first flop
of a chain of P0 and P7 through the feed-through lanes of up to three
partitions. Functional mode holds ``scan_en`` at 0, so the SI pins are not
read, but the ASAP7 scan flop's SI setup has an arc without a condition,
which case analysis does not switch off, and the partition's view carries
it. The functional SDC now drops setup from ``scan_in*`` (hold stays).
``scripts/scan_in_cone.py`` (``make scan-in-cone``) is its proof on the
final netlists: every one of the 36 ports reaches exactly one SI pin, through
buffers and feed-throughs only, and that flop's SE is ``scan_en`` through
buffers, with no inversion. Four broken netlists and a missing one fail in
``make scan-in-cone-cases``, which CI runs.

3 Clock leaves of the partition
===============================

The partition's clock-pin slew (91.9 ps at TT on 11 pins) and port skew
(56.8 ps against 46.9) came from two leaf nets. Every clock net of the
final database of run ``part_eco_full1``, read with its SPEF at SS, ranked
by the worst slew at a sink::

    slew   wire   sinks  net
    100.2  30.3    9+1   clknet_2_0__leaf_u_queue.g_store[8].gated_clk
     79.3  22.7   24     clknet_leaf_23_core_clk_regs
     54.3  14.4    9+1   clknet_2_0__leaf_u_queue.g_store[18].gated_clk
     52.7  13.1    9+1   clknet_2_0__leaf_u_queue.g_store[14].gated_clk
     47.1   8.9   23     clknet_leaf_99_core_clk_regs

(ps at SS; wire is the delay from the leaf buffer's output to the latest
sink; +1 is the tree builder's dummy load.) Although the clock's layer
range is M4 to M6, the global routes of leaf 23 hold 37 boxes on M2 and 25
on M3 against 13 on M4, and its routed wire runs 20 um on M2 and 44 um on
M3. The register spread at global route (76.2 ps) was already that of the
final database (76.0 ps).

The ECO stage (``flow/common/route_eco.tcl``) now clones the buffer of each
leaf of registers whose worst sink slew at SS exceeds ``ECO_CLOCK_SLEW``
(50 ps in the partition): the clone hangs on the buffer's own input net,
stands at the centroid of the registers farther than the median from the
buffer, and takes them over. The first try (run ``part_eco_clone1``) also
cloned six nets above the leaves (52 to 123 ps); the repairs time every
changed net without its wire, so 349 hold endpoints appeared and 458 hold
buffers went in, against 76. The step now takes leaves of registers only,
with the tree builder's dummy loads counted as registers; the second try
(run ``part_eco_clone2``) left out the worst leaf for its dummy load.

4 Long nets
===========

The ECO's ``repair_design`` left 13 slew misses at SS (up to 371 ps at
``_30013_/B``), each a load 50 to 130 um from a small driver, with RSZ-0075
(``makeBufferedNet failed``) on the driver. After the repairs, each load
over the limit less the ECO's slew margin (288 ps) now gets a ``BUFx6f``
halfway from its driver (23 nets). In run ``part_eco_clone1`` three of the
listed pins were drivers; ``insert_buffer`` then moved the driver behind
the new buffer, which left one net undriven and gave another two drivers
(reproduced in a scratch session). Only input pins are taken now, and the
stage stops if any net has other than one driver (the final databases of
both levels pass that test).

5 Threshold swaps after the full route
======================================

The ECO's full route cost 3.5 ps of the repair's setup in run
``part_eco_full1``, and ``repair_timing`` stops at +2.0 ps on the macro read
stage whatever its margin (the same +2.0 ps with 10 ps). The routed ECO
result, kept as ``5_route_eco.odb``, now gets a round of ``eco.tcl``'s SLVT
swaps against its own extraction: in the partition's final stage, and at
the end of the top's ECO stage.

6 Runs of this pass
===================

Both levels ran side by side on 7 threads each: the top from synthesis to
its routed database with the new SDCs (run ``top_route6``), and the
partition's ECO stage on the routed partition of run ``part_route_lanes5``.
Three partition starts were stopped within minutes of their repairs (runs
``part_eco_clone1`` to ``part_eco_clone3``, sections 3 to 5); the fourth,
run ``part_eco_leaves1``, ran to its views. Its sign-off, against the run
before:

=======================================  ==================  ==================
Item                                     ``part_eco_full1``  ``part_eco_leaves1``
=======================================  ==================  ==================
Register spread at SS (flow's report)    76.0 ps             45.6 ps
Latest register at SS                    314.9 ps            282.9 ps
Port skew at SS (limit 46.9 ps)          56.8 ps             met
Clock-pin slew at TT (limit 60 ps)       91.9 ps on 11 pins  met
Slew pins over 320 ps at SS              13                  3
Setup at SS                              -1.5 ps, 3 ends     -94.8 ps, 13 ends
Hold at FF                               +7.2 ps             -8.1 ps, 12 ends
=======================================  ==================  ==================

The clock leaves and the long nets did what they were for. The new misses
came from the full route itself. The input net of ``slc_upd_set[6]``
(``hold4988``, a ``BUFx2``, to ``place4972`` 55 um away) kept its driver and
loads through the ECO but was routed anew at 491 ps of slew, 148 ps of
wire, and sibling leaves 27 and 29 under ``clkbuf_3_0__f_core_clk_regs``
came out 52 ps apart. The repairs had been timed on the route stage's wires,
so neither was seen. Three threshold swaps after the route moved setup from
-101.5 to -90.2 ps only.

A second round of repairs on the routed result's own extraction, routed
among the kept wires (``ECO_DRT_MODE=incremental``), was tried on a copy
(run ``part_round2_trial``): setup -90.2 to -13.6 ps and hold -8.1 to
+6.6 ps in its estimate, 141 new cells and four long nets, 310 nets routed
to zero violations in 30 min, and -5.9 / +6.5 ps in ``eco.tcl``'s
extraction. As a step of the final stage (run ``part_final7``) the same
session reproduced the router's iterations to the last digit
(875 102 108 32 3 3 0) and then ended right after its routing report, with
status 0 and no database written, so the final report and views are those of
run ``part_eco_leaves1``. No message gives the cause. The stage now writes
``5_route_eco_done.txt`` last and the recipes stop without it.

The top's ECO stage (run ``top_eco_leaves1``) stopped in the long-net step:
its loads carry bracketed names, which the database stores escaped, and
``findInst`` returned nothing. The step now takes the database pins
through the timer and leaves hardened blocks' pins alone; a dry run on the
routed top buffers four nets. Its estimate had stopped at -109.6 ps of
setup on the partition view's ``slc_upd_set`` input of run
``part_eco_leaves1``, which the top cannot repair.

7 Not run
=========

The top's ECO and final stages, its sign-off and flat timing did not run on
these layouts, and the partition's second round has not yet run as a stage
to its end. The figures of the top in the README remain those of run
``top_final_spine3``, before the new SDCs.
