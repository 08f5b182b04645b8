# Dagupan-L2PC

Dagupan-L2PC is the power-collapse and snoop-routing engine of a GPU's L2
cache, built in the ASAP7 PDK for a core clock of 1,066 MHz (938 ps). It is a
strip about ten times as long as it is tall, between the eight L2 data
partitions to the north and the GPU interconnect to the south. It keeps a
duplicate of every slice's tags in 64 tag macros, answers coherent I/O snoops
from them within a fixed latency, routes four GPU request streams to the slice
that owns each line, and moves address regions between slices so that a slice
can be power-gated. The design has two levels: the slice partition
`l2pc_part`, hardened once and placed eight times, and the top `l2pc_top`.

![Routed partition l2pc_part](doc/images/l2pc_part_routed.png)

The routed slice partition (run `part_eco_s7`): eight tag macros in
mirrored pairs along the south edge, flops in blue, logic to the north and
toward the inner (east) edge. The routed strip is in
`doc/images/l2pc_top_routed.png`, and the drop maps of both levels at 1.25
times the workload's power in `doc/images/l2pc_part_drop.png` and
`doc/images/l2pc_top_drop.png`.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each names the run in `runs/runs.csv`, the sign-off run or the own
check that made it. Every figure comes from the layouts of run `route_s7`
(the ECO stages of commits bd4e381 and f3bc708 on the routed databases of
run `route_s6`), and from the sign-off runs and own checks on them, with the
scripts of commit f3bc708. The tag macro's view is typical-only with a 10%
derate, so every path through it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 938 ps at SS, 0.63 V, 100 C | routed and extracted: every register path met; setup -22.9 ps on 11 of 624 outputs at SS; hold -3.5 ps on one feed-through at FF, registers met | `signoff run signoff/l2pc_part.toml`, run `part_eco_s7` |
| Core clock, top | 938 ps | routed and extracted: setup +0.5 ps at SS; hold -176.1 ps on 280 slice inputs of the outer partitions | `signoff run signoff/l2pc_top.toml`, run `top_eco_s7` |
| Snoop latency | at most 10 cycles | 10 | bench under `signoff` |
| Walk of 256 sets | at most 256 cycles | 256 | bench under `signoff` |
| Accepted requests | about 3 of 4 a cycle, derived 2.9 | 2.72 a cycle | bench workload run |
| Partition utilization | 53% | 53.0% at freeze, 57.4% routed | outline log, `signoff` run of `part_eco_s7` |
| Partition tree | 85 ps at SS (Table 14) | 278.2 ps at SS, 166.1 ps at FF behind a `BUFx4` driver, skew 64.6 ps | `signoff` run of `part_eco_s7` |
| Partition clock-pin slew | 60 ps at typical | 46.2 ps | `signoff` run of `part_eco_s7` |
| Layers | partition to M6, top to M7, M8 and M9 for supply | routing, DRC and LVS clean at both levels | `signoff` runs of `part_eco_s7` and `top_eco_s7` |
| Static IR drop | 3% per rail at 1.25 times peak power | VDD 1.512%, VSS 1.804% (partition 0.460% and 0.381%, top 1.053% and 1.423%) | `make ir-drop` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 20 of 20; top 29 of 30 and 17 of 20 | `signoff` runs |
| Line and branch coverage | 90% each | partition 99.7% and 98.4%; top 99.6% and 98.3% | `signoff` runs |
| Scan chains | four per partition, four at the top | all 36 shift, 37,872 flops; BIST passes on the final netlists | `make scan-shift`, `make bist-gates` |
| Cells, partition and top | about 25,000 and 16,000 | 31,549 and 29,463 routed | `part_eco_s7`, `top_eco_s7` |

## Status

The design is **not signed off**, and no release has been made. Both
levels' sign-off runs end in SIGNOFF OPEN: every miss stands on a row of
`signoff/pending` and every other item passes (partition: slack, electrical
and sdc open; top: slack, electrical and levels open). Flat timing fails on
the rows of `flat_timing` in `signoff/pending`; scan shift, BIST on the
final netlists, the level report (SLVT 10.90% of cells) and IR drop pass.

RTL freeze was declared at commit 1dbada7. One change followed it, for the
reasons its commit gives: `slc_wb_inv`, a constant 1, left the slice
interface at commit 2774505. The outline is fixed and given in the table
below and in section 6.1 of the specification.

| Level | Die | Core | Utilization at freeze |
|---|---|---|---|
| `l2pc_part` | 131.922 um by 99.360 um | 131.706 um by 98.820 um | 53.0% (synthesized cells with scan flops, and macros) |
| `l2pc_top` | 1,165 um by 100 um | 0.216 to 1,164.784 um by 0.27 to 99.9 um | top region 59.3% |

Closed in this pass (run `route_s7`, `runs/l2pc_route_s7.rst`):

- The partition's ECO stage (`make part-eco`) now buffers, sizes and routes
  again after its SLVT swaps (`flow/common/route_eco.tcl`): the new and
  changed cells are legalised with every other cell locked, and only their
  nets are routed again among the unchanged wires, in 30 minutes of
  detailed route. Every register path of the partition now meets setup
  (-37.3 ps before), the output misses fell from -57.0 ps on 26 outputs to
  -22.9 ps on 11, and the slew misses at SS from 67 to 18 pins.
- The top has an ECO stage (`make top-eco`) that swaps the failing setup
  paths' cells to SLVT against the routed partition's views: 152 cells, and
  the top's setup now meets (-30.0 ps before).
- In flat timing every path inside the partitions and inside the top meets
  setup and hold at both corners (-43.4 and -30.0 ps before); one path from
  P2 through P3 to the top misses by 8.3 ps at SS.
- The ECO's extraction had lost the parasitics of the 456 nets named as
  their buffers; the nets are renamed before extraction now.
- `make handoff-views` wrote the hand-off views of both levels from these
  layouts, 55 files with their manifest, in 11 minutes; no release was
  made from them.

The sign-off runs hold open these items, each in `signoff/pending` with its
cause:

| Level | Check | Figure | Cause and next step |
|---|---|---|---|
| partition | slack | outputs -22.9 ps (11 at SS); hold -3.5 ps at FF on `thru_dn_out[355]` | registers clocked up to 29 ps after the mean, whose path to the port takes 173 ps against the up_* budget; the ECO sized the feed-through's last buffer, and its hold repair times changed nets without wire |
| partition | electrical | slew up to 408 ps on 18 pins at SS | the macro read stage's `bypass_word_q[9]/D`, two feed-through exit buffers, and 15 logic pins up to 334 ps |
| partition | sdc | slice inputs held for 0 ps against Table 18's -150/-270 ps | no window with the forwarded clock (`runs/l2pc_part_slice_window.rst`) |
| top | slack | hold -176.1 ps at SS, -169.1 ps at FF on about 280 to 300 slice inputs | the slice inputs of the outer partitions, clocked up to 300 ps after the top |
| top | electrical | slew up to 563 ps on 55 pins; 1,464 ports without a buffer | four INVx1 outputs into the down links of P3 and P4 and about 50 logic pins, which the top's ECO stage does not repair (its cell-adding step lost pin access, DRT-1231); the slcN ports that the partition buffers itself (`make port-buffer-check` passes), which the check does not see (a `tool:` row) |
| top | levels | the partition's run does not pass | the partition's open items |
| both | flat timing | setup -8.3 ps from P2 to the top; ports -140.6 ps setup and -152.6 ps hold | one link path through P3's feed-through; the slice ports of the outer partitions; in shift mode check_setup leaves 25,362 endpoints behind clock gates unconstrained (`runs/flat_timing.rst`) |

Open, in the order of the next work:

- The slice interface. The forwarded clock put the registers of P0 and P7
  about 300 ps after the top's, so the top's slice inputs of P0 to P2 and
  P5 to P7 missed hold by that offset (`runs/l2pc_part_slice_window.rst`).
  The clock lanes of cases 16 to 18 of `doc/design_review.rst` replace the
  forwarded clock from the commit after 5a82492: the top drives every
  partition's clock pin, through up to three lanes, balanced to one arrival,
  and Table 18 of the specification is restated for them. The figures in
  this README are still those of run `route_s7`, with the forwarded clock.
  Both levels of commit 8e80718 have been routed with the lanes to zero
  router violations (runs `part_route_lanes3` and `top_route_lanes3`,
  `runs/l2pc_clock_lanes.rst`), and again from a clean checkout of commit
  6436f8a with the same figures to the last digit (runs `part_route_lanes4`
  and `top_route_lanes4`); the partition's ECO, final and view stages, the
  top's ECO and final stages and the sign-off runs of both levels have not
  yet run to their end on these layouts. At the top's tree stage the
  partitions' registers sit -16.0 to -6.8 ps from the top's at SS and
  +7.4 to +43.1 ps at FF: P0 and P7 exceed the +40 ps allowance at FF by
  about 3 ps, and P3 and P4 lie up to 1 ps below the -15 ps allowance at SS
  (estimates from placement parasitics). The top's chains of buffers
  shrink more at FF than the lanes, which are mostly wire. The commit after
  381e7a5 hangs the partition clock drivers and the top's register tree on
  clock spines, hops of wire like the lanes, which put every offset between
  -7.5 and -1.7 ps at SS and -7.7 and +14.7 ps at FF at the top's tree stage
  (run `top_cts_spine1`, `runs/l2pc_clock_spine.rst`). That top has been
  routed to zero violations (run `top_route_spine1`); its ECO and final
  stages, and the flat timing that gives its routed offsets, have not yet
  run.
- The partition's `up_*` outputs: their registers sit late on the tree; a
  leaf of their own or a register placed at the port is the next fix.
- The ECO stage's own estimates: the resizer times the nets that it changes
  without wire, which left 18 slew pins and one hold miss after extraction;
  the placement as its source moved the output inverters next to their port
  buffers and lost 75 ps (`runs/l2pc_route_s7.rst`). The top's cell-adding
  ECO needs the cause of DRT-1231 on its scan-enable pins.
- The partition's tree stays near 280 ps at the slow corner against the
  85 ps of Table 14.
- Detailed routing took 1 h 17 min for the partition and 58 min for the
  top on one machine (runs `part_route_lanes3` and `top_route_lanes3`, 7
  threads each side by side), and 4 h 15 min and 2 h 53 min for the same
  scripts and results on a machine 3.3 and 3.0 times slower (runs
  `part_route_lanes4` and `top_route_lanes4`); against the first run's
  3 h 14 min the figure depends on the machine. On the slower machine the
  partition's ECO router stayed at 8 violations in iterations that ran on
  about one thread, 28 to 32 minutes each (run `part_eco_lanes5`); from
  commit ff311ca each of its passes ends with the first of the slow
  iterations and routes the nets of the violations left again. Alone on
  the machine, pass 1 took 1 h 26 min to 14 violations and pass 2 came back
  with 15 on the same nets, the gated clock root nets of `u_queue` with
  the tree's double-spacing rule beside the M2 rails (run
  `part_eco_lanes7`); also routing every net within 0.5 um of them again
  ended worse and was reverted (run `part_eco_lanes8`). The router had
  been tearing up kept wires, the tree's among them, beside the new ones.
  From the commit after b9cdeb0 the ECO writes the kept wires `FIXED` for
  the router (`flow/common/wire_type.tcl`, checked by `make
  wire-type-cases`): pass 1 then went through 1,585, 149, 90, 13 and 4
  violations, all of them shorts between signal nets (run
  `part_eco_fixed1`). Its second pass, in the same session, left two nets
  unrouted, since the router keeps its own copy of the design between
  calls, so each pass after the first now runs in a session of its own.
  So run, pass 2 ended at 3 violations, all of them shorts of one new net
  of the slew repair that drives 22 inputs (run `part_eco_fixed2`).
  The ECO stage has not yet reached zero violations in a run that ended,
  so the partition's final and view stages, and everything after them,
  wait on it (`runs/l2pc_clock_lanes.rst`, sections 7 and 8). An ECO iteration cost about as much as one of the full
  route; a profile of the router points to the set-up of every worker of
  the die in each iteration, though half its samples had no symbol.
- The top of runs `route_s6` and `route_s7` was built from the clock tree
  views of a partition placement that was not routed (latency 242.3 ps
  against the routed partition's 242.0 ps); a clean `make` builds it from
  the routed partition's own views. The partition's ECO stage was run
  again by `make` with the committed scripts from the routed database of
  run `part_route_s6` and gave the same layout (run `part_eco_s7_repro`),
  but no clean `make signoff` has yet run these scripts from end to end.

Known weaknesses, found by the bench, the models, the runs or by reading the
design:

- The snoop latency is 10 cycles, at the bound, with no cycle of margin.
- Each request stream has eight tracker entries of its own, so one stream
  alone is held to about 0.73 requests a cycle.
- A slice must serve a forward for a line that it has already let go; the
  interface gives that obligation no time bound.
- The rule that no snoop goes to a losing partition after the walk cannot be
  seen at the ports, so the bench checks only its outcome at the rebind.
- Mutant survivors (`runs/mutants.rst`): the partition's BIST address select
  (visible only at the partition's own ports), and at the top four argued
  equivalent or timing-only.
- The top's own logic came out at about 29,000 cells routed against the
  plan's 16,000.
- Shift-mode flat timing leaves the registers behind clock gates untimed,
  since sta gives a gate whose SE is held at 1 no rising edge.

## Tools

The project needs the machine's installed tools and no others:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys | synthesis, floorplan, placement, clock tree, routing, IR drop |
| OpenSTA (`sta`) | flat timing across both levels |
| Verilator 5 | the bench under `signoff`, scan shift and BIST on netlists |
| Icarus Verilog | the four-state check after reset |
| rumur (Debian package `rumur`) and a C compiler | `make model`, outside CI |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off of both levels with mutants and coverage, the four-state reset check, the IR verdict and wire-type cases, the partition through placement with its floorplan check, early sign-off of both levels; `.ci/run` installs what it needs and calls it |
| `make model` | builds and checks the two Murphi models |
| `make reset-check` | the four-state simulation in Icarus in which no control output of the top may be unknown after reset |
| `make part-place` ... `make part-abstract` | the partition flow by stage, to GDS and the views of three corners |
| `make part-tree-views` | the partition's views from its clock tree stage, from which the top is built |
| `make part-eco` | SLVT swaps on the failing setup paths of the routed partition, then repair of slew, setup and hold with new and resized cells, routed again among the unchanged wires |
| `make top-eco` | SLVT swaps on the failing setup paths of the routed top, against the routed partition's views |
| `make top-place` ... `make top-final` | the top flow by stage, to GDS |
| `make handoff` | both levels to GDS, and every hand-off view with a manifest in `build/handoff` |
| `make port-buffer-check` | each top slice port meets one partition pin whose only load or driver is a buffer |
| `make signoff` | `make handoff`, sign-off of both levels and the own checks below |
| `make flat-timing` | flat timing of both netlists with each level's SPEF, both modes and corners |
| `make scan-shift`, `make bist-gates` | scan shift through all 36 chains and the BIST run on the netlists |
| `make level-report`, `make ir-drop` | utilization, channels and SLVT share; IR drop at 1.25 times peak power with the drop maps |
| `make ir-drop-verdict` | the verdict of the last `make ir-drop` from its logs, which `make signoff` takes, since `make handoff` has run the analysis for the views |
| `make pictures` | the layout pictures in `doc/images` |

`build/` is a link to a folder under `/var/cache` on a working machine and an
ordinary folder in CI; every result is rebuilt from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking bench and its reference model |
| `models/` | the Murphi message and pipeline models |
| `flow/` | ORFS configuration, constraints by mode and Tcl hooks for each level, and the make fragments |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, model results |
| `runs/` | the table of runs and a record of each run that decided something |
