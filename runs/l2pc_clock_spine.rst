=============================================
Run l2pc_clock_spine: the top's clock spines
=============================================

1. Question
===========

With the clock lanes (run ``l2pc_clock_lanes``), the top held each partition
clock pin back by a chain of ``BUFx10`` stages: 12 for the clock pins of P3
and P4, 8, 4 and 0 for their lanes 0, 1 and 2, and 18 ahead of the top's own
register tree. At the slow corner every pin met one arrival, but the offsets
of the partitions' registers from the top's spread from +7.4 ps (P4) to
+43.1 ps (P0) at the fast corner, beyond the +40 ps of Table 3 of the
integration notes. The cause is the make of the chains: a lane is mostly
wire, and a wire's delay shrinks less from SS to FF than a buffer's
(section 6 of that record).

This record asks whether chains that are mostly wire too, built in the top
region alone, bring every offset within Table 3 at both corners with
margin, without any change to the partition.

2. Method
=========

``cts_finish.tcl`` of the top gains a spine on each side: a row of hops,
each a ``BUFx12f`` (the lanes' own cell) whose output wire runs from the low
end of the top region's rows, beside the middle, to the high end, beside the
partition, and back (about 117 um, against the partition's 132 um width).
Lane 2's driver stays on the port net, lane 1's hangs behind one hop,
lane 0's behind two and the clock pin's behind three, so that every
partition's clock passes three hops of mostly wire, in the top or in the
lanes. The register tree's chain starts behind the west spine, after its
third hop and a number of further hops (``register hops``). The existing
``BUFx10`` stages then only trim each chain to the common arrival at the
slow corner, as before.

The trials ran in a scratch session of the top's flow on the placed top of
commit 6436f8a (the placement of run ``top_route_lanes4``), with the tree
views of run ``part_route_lanes4``: the stock tree built once with the
flow's own commands (``cts_prepare.tcl``, ``repair_clock_inverters``,
``clock_tree_synthesis`` with the flow's arguments, ``detailed_placement``),
then the part of ``cts_finish.tcl`` up to its offset report for each
variant. All figures are estimates from placement parasitics, as the tree
stage's are; the offsets use the partition latency of the views (229.3 ps
at SS, 145.8 ps at FF, scaled) as that stage does.

3. Results
==========

Offsets of each partition's registers from the top's (ps), against the
chains of ``BUFx10`` of run ``top_route_lanes4`` (same tree views):

====  =============  =============  =============  =============
Copy  BUFx10 chains  Spines, 0      Spines, 1      Spines, 2
      SS / FF        SS / FF        SS / FF        SS / FF
====  =============  =============  =============  =============
P0    -6.8 / +43.1   -8.0 / +25.4   +1.5 / +23.5   -6.1 / +12.9
P1    -8.8 / +32.1   -3.5 / +16.7   +5.9 / +14.9   -1.7 / +4.3
P2    -12.3 / +19.9  -7.3 / +4.7    +2.1 / +2.9    -5.5 / -7.7
P3    -15.5 / +7.9   -19.4 / -0.6   +5.2 / +9.1    -2.4 / -1.5
P4    -16.0 / +7.4   -9.4 / +5.4    +0.1 / +3.5    -7.5 / -7.1
P5    -13.4 / +19.1  -7.1 / +4.8    +2.3 / +3.0    -5.3 / -7.6
P6    -9.1 / +31.7   -4.9 / +15.6   +4.5 / +13.7   -3.1 / +3.1
P7    -7.2 / +42.7   -6.1 / +27.1   +3.3 / +25.3   -4.3 / +14.7
====  =============  =============  =============  =============

(The column heads of the spine variants give the register hops.)

* With the spines the partition clock pins met 371.3 to 377.2 ps at SS
  (spread 5.8 ps, against 9.4 ps with the chains), and their spread at FF
  fell from 35.7 ps to 22.4 ps. The chains kept 3 to 6 ``BUFx10`` stages:
  a top hop (one buffer, about 117 um of wire) is shorter than a lane (two
  buffers and the partition's width).
* With no register hop the register tree's chain (11 ``BUFx10``) left the
  top's registers early at FF, as the chains of ``BUFx10`` did. Two hops
  (6 ``BUFx10`` after them) put every offset between -7.7 and +14.7 ps at
  FF and between -7.5 and -1.7 ps at SS, at least 7 ps inside every bound
  of Table 3.
* A variant whose odd hops stood at the far side of the region (about
  141 um a hop, spines crossing) balanced the pins at SS only to 9.7 ps,
  with lane 0 of P3 tapped early on its hop, and its register chain found
  no stage count for the 40.2 ps it needed (the gap between one and two
  stages at a 10 ps tolerance); it was not pursued.

The flow takes two register hops. The top's tree, global route and detailed
route with the spines follow in section 4.

4. Flow runs
============

The flow of the working tree after commit 381e7a5 with the spines (two
register hops) ran from the placed top of run ``top_route_lanes4``, seven
threads, beside the partition's ECO stage (rows ``top_cts_spine1``,
``top_grt_spine1`` and ``top_route_spine1``), in a second checkout with its
own ``build/`` folder, so that the routed top of run ``top_route_lanes4``
stayed untouched meanwhile.

* Tree stage (44 min): the same chains, pins and offsets as the trial with
  two register hops, to the last digit. Setup -21.6 ps and hold +10.0 ps at
  the end of the stage, against -27.4 ps and -10.0 ps with the chains of
  ``BUFx10`` (run ``top_route_lanes4``); 30,154 cells.
* Global route (21 min, no overflow): setup -17.8 ps, hold +0.9 ps, 30,239
  cells (-19.8 ps and -4.4 ps with the chains). But the partition clock
  pins spread to 29.4 ps at SS (349.0 ps at P4 to 378.4 ps at P7) and
  44.3 ps at FF: P3 and P4, three hops down, came 18 and 22 ps earlier than
  at the tree stage. The router had laid the hops' long upright runs on M5
  and M7 at will, and M7 has 12.5 ohm/um against M5's 19.3, on which the
  tree stage estimates every clock wire. The chains of ``BUFx10`` have
  short wires and kept their spread (6.0 ps at SS at global route).
* A lane's long run lies on M6 (11.9 ohm/um; the partition's
  ``forward_route.tcl`` routes it on M5 and M6). So that hops and lanes,
  estimated alike on M5 at the tree stage, stay matched once both are
  routed, the new ``spine_route.tcl`` routes each hop's wire again alone on
  M6 and M7, in a session of its own after the global-route stage, as the
  partition does for its lanes. Its guides came out on M6 and M7 for every
  hop, with the pin stacks below. A tried first version on M5 and M6 put
  every long run on M5. Parasitics estimated from guides read back into a
  new session are not those of the stage, so the effect is read at the
  detailed route.
* The global-route stage of ``top.mk`` now runs ``spine_route.tcl`` after
  ``do-5_1_grt``. ``do-5_1_grt`` had already run with the same scripts, so
  ``spine_route.tcl`` was run by hand on its database with the stage's own
  command line, and the stage's stamp was written with the hash that
  ``top.mk`` computes for the new inputs. A clean ``make`` runs the same
  two steps.

* Detailed route (``make top-route``, seven threads, from 03:57, beside
  the partition's ECO stage and, for 74 min, a CI run): violations by
  iteration 24,663, 9,358, 8,314, 817, 163, 60, 30, 16, 14, 14, 14, 3 and
  0, in 3 h 19 min (590% CPU); the first three took 46.6, 51.3 and 33.2
  minutes (34.2, 41.9 and 36.7 in run ``top_route_lanes4``, alone on the
  machine with the partition). The routed top was copied into the main
  ``build/`` folder with its stamp.
* The results of the tree and global-route stages were copied into the
  main ``build/`` folder, and their stamps equal the hashes that ``top.mk``
  computes from the committed scripts (checked by hand), so a later
  ``make`` starts the top at its detailed route.

5. Open
=======

* The top's ECO and final stages on the routed
  partition's views (the partition's ECO stage is still running), the
  sign-off runs and flat timing, which gives the routed offsets. The tree
  stage's offsets are estimates from placement parasitics, and the tree
  views' lanes are estimated on M5 as well: only the routed views and flat
  timing show whether the hops (on M6 and M7) and the lanes (on M5 and M6)
  stay matched.
* The top's chains still hold 3 to 6 ``BUFx10`` stages after the hops, and
  the spread of the partition pins at FF (22.4 ps) comes from them. Longer
  hops (two buffers each, as a lane has) would leave fewer.
* The comments of ``add_stage`` and ``drop_stage`` in ``cts_finish.tcl``
  still speak of the port net where a chain's source is now a spine node;
  they were left as run, since the file is a stage input.
