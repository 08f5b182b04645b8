=====================================
Run l2pc_part_clock_tree: partition tree
=====================================

1. Cause
========

The partition's tree of the first full pass (run ``part_route_budget530``,
commit 190c617) put its registers 268 ps behind the clock pin at the slow
corner, against 85 ps in Table 14 of the specification. The tree was rebuilt
in scratch sessions on that run's placed database (``3_place.odb``) with the
flow's CTS settings, and the path to a gated register was read stage by stage
(slow corner, placement parasitics, clock nets on M5)::

    core_clk (in)                                  29.7
    clkbuf_0_core_clk        BUFx12                36.3
    delaybuf_6_core_clk      BUFx12                23.6
    delaybuf_7_core_clk      BUFx12                21.7
    clkbuf_1_0__f_core_clk   BUFx12                25.1
    delaybuf_5_core_clk      BUFx12                30.8
    clkbuf_leaf_2_core_clk   BUFx12                28.6
    u_queue.g_store[9].u_gate.u_icg   ICGx1        17.9
    clkbuf_0_..gated_clk     BUFx12                28.3
    clkbuf_2_2__f_..gated_clk BUFx12               33.9

The builder treats the 40 clock gates as macro sinks, gives them a tree of
their own and balances it against the register tree with three delay
buffers (``CTS-0036 inserted 10 delay buffers``). Below each gate it builds a
second two-level tree. The gated registers therefore sit nine stages behind
the pin, and the ungated ones are delayed to match them.

2. Tried
========

* ``-no_insertion_delay`` puts the gates on the register tree and drops the
  balancing buffers. ``-dont_use_dummy_load`` kept the gated nets free of
  dummy loads.
* A hook fed each gate from the level above its leaf and replaced its gated
  tree by one level of BUFx12 (at most 40 registers each), placed halfway
  between the gate and its registers, since the ICGx1 drives a long wire
  slowly.
* Clusters of 24 sinks in 60 um, against 40 in 100 um, for the clock-pin slew.

3. Results
==========

Scratch sessions on the 190c617 placement, slow corner, placement parasitics
(latency from the clock port, register clock pins)::

    Tree                                              min     max
    flow settings of 190c617 (40/100, delay buffers)  227.3   320.9
    no insertion delay, 40/100                        169.3   372.8
    no insertion delay, 24/60, gates rebuilt          170.2   301.9
    same, BUFx16f leaves, 32/60                       185.9   308.1

In the flow, on this session's placement, the rebuilt tree gave a mean
register latency of 234.8 ps at the slow corner (274.0 ps before) and
138.9 ps at the fast one (162.0 ps), but the spread between gated and
ungated registers grew from 59.9 ps to 98.0 ps, and to 154.2 ps with
global-route parasitics. The worst setup path at global route then ended on
a clock gate's enable (``u_queue.g_store[4].u_gate.u_icg``): a gate fed one
level early leaves its enable that much less time, and the partition missed
setup by 157 ps. The rebuilt gated branches were therefore dropped. The flow
keeps the builder's own structure with clusters of 24 in 60 um, which the
scratch sessions showed to keep the latency (227.3 to 320.9 ps) while
lowering the leaf load.

4. What is left
===============

The tree stays far above the 85 ps of Table 14. Each BUFx12 stage costs 25
to 45 ps at the slow corner, the port's own driver about 30 ps, and 4,200
registers over 131 um by 99 um take a root, two levels and a leaf; a clock
gate adds 20 to 60 ps and the builder's balancing buffers another three
stages. A tree near 85 ps would need a different structure (for example a
mesh or a fishbone on M5 and M6, with the gates placed at its taps), which
was not tried. Table 14 and section 7 of the specification give the tree as
built.

5. Readings on the layout of run part_route_lanes5
==================================================

The tree of run ``part_route_lanes5`` (commit 79f2739, the flow's settings:
``BUFx12`` only, clusters of 24 in 60 um) read at the slow corner with
placement parasitics on its own tree-stage database, in a scratch session
(``report_checks -format full_clock_expanded``): the 4,200 register clock
pins lie 265.5 to 295.1 ps after the clock port, median 280.6 ps. An
ungated register hangs six ``BUFx12`` stages behind the port::

    core_clk (in)                          32.3
    delaybuf_7_core_clk        BUFx12      42.7
    clkbuf_regs_0_core_clk     BUFx12      33.2
    clkbuf_0_core_clk_regs     BUFx12      31.0
    clkbuf_2_3_0_core_clk_regs BUFx12      38.6
    clkbuf_3_7__f_core_clk_regs BUFx12     50.8   (21 loads, 43.8 fF)
    clkbuf_leaf_57_core_clk_regs BUFx12    51.8   (24 registers)
                                    total 281.5

and a gated one four stages to its gate, the gate, and two more below it
(283.8 ps in all). The builder gives the 40 clock gates a tree of their
own (2,392 ungated registers on ``core_clk_regs``, about 38 registers on
each gate) and balances the two with delay buffers, so both kinds end near
the same latency, about seven stages of 31 to 52 ps each.

Two scratch trees on the same placement, everything else as the flow:

    Buffers, clusters                  min     max   median   tree stage setup / hold
    BUFx12, 24 in 60 um (the flow)     265.5   295.1  280.6   +0.1 / +9.8 ps
    BUFx16f, 30 in 80 um               252.2   294.8  270.0   +0.1 / +9.0 ps
    BUFx24 and BUFx12                  272.4   314.9  299.0   -4.9 / +9.8 ps

Stronger buffers move the median by 10 ps at most: the stage count, not the
drive, sets the latency. A tree near Table 14's 85 ps needs about two
stages behind the port, which the builder does not make for 4,200 sinks
and 40 gates: an own structure (a spine on M5 and M6 with leaf buffers at
its taps, the clock gates fed from the spine and driving their registers
directly, sized up from ``ICGx1``) is the next try. It changes the
partition's latency, and with it the top's chains and the budgets of
Table 18, so it is a change to both levels.
