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

The routed slice partition (run `part_eco_full1`, drawn by `make
pictures`): eight tag macros in mirrored pairs along the south edge, flops
in blue, logic to the north and toward the inner (east) edge. The routed
strip (run `top_final_spine3`) is in `doc/images/l2pc_top_routed.png`, and
the drop maps of both levels at 1.25 times the workload's power, copied
from this pass's `make ir-drop`, in `doc/images/l2pc_part_drop.png` and
`doc/images/l2pc_top_drop.png`.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each names the run in `runs/runs.csv`, the sign-off run or the own
check that made it. The layouts are those of this pass, built from an
empty build folder on a new machine, the partition with the scripts of
commit 79f2739 and the top with those of commit 410c985 (the same but for
the top's final stage): partition run `part_eco_full1` (the ECO stage with its full
route, on the routed partition of run `part_route_lanes5`), top run
`top_final_spine3` (on the routed top of run `top_route_spine2`), and the
sign-off runs of both levels on them. The tag macro's
view is typical-only with a 10% derate, so every path through it is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 938 ps at SS, 0.63 V, 100 C | routed and extracted: setup -1.5 ps at SS on 3 of 8,792 endpoints (the macro read stage), every output met; hold +7.2 ps at FF | `signoff run signoff/l2pc_part.toml`, run `part_eco_full1` |
| Core clock, top | 938 ps | routed and extracted: setup -13.2 ps at SS on 30 inputs from `req3_addr[32]` and -47.6 ps on two `scan_in` paths through feed-throughs; hold met at every corner, slice inputs included | `signoff run signoff/l2pc_top.toml`, run `top_final_spine3` |
| Snoop latency | at most 10 cycles | 10 | bench under `signoff` |
| Walk of 256 sets | at most 256 cycles | 256 | bench under `signoff` |
| Accepted requests | about 3 of 4 a cycle, derived 2.9 | 2.72 a cycle | bench workload run |
| Partition utilization | 53% | 53.0% at freeze, 56.5% routed | outline log, `signoff` run of `part_eco_full1` |
| Partition tree | 85 ps at SS (Table 14) | 257.7 ps at SS (mean of the register clock pins), skew 76.0 ps; port skew 56.8 ps against 46.9 | `signoff` run of `part_eco_full1` |
| Partition clock-pin slew | 60 ps at typical | 91.9 ps on 11 of 4,200 pins | `signoff` run of `part_eco_full1` |
| Partition clock pins at the top | one arrival (Table 3) | 353.2 to 366.9 ps at SS, 219.4 to 247.8 ps at FF (flow's final report) | `top_final_spine3` |
| Layers | partition to M6, top to M7, M8 and M9 for supply | routing, DRC and LVS clean at both levels | `signoff` runs of `part_eco_full1` and `top_final_spine3` |
| Static IR drop | 3% per rail at 1.25 times peak power | VDD 1.615%, VSS 1.779% (partition 0.440% and 0.363%, top 1.175% and 1.416%) | `make ir-drop` on these layouts |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 20 of 20; top 29 of 30 and 17 of 20 | `signoff` runs |
| Line and branch coverage | 90% each | partition 99.7% and 98.4%; top 99.6% and 98.3% | `signoff` runs |
| Scan chains | four per partition, four at the top | all 36 shift, 37,872 flops; BIST passes on the final netlists | `make scan-shift`, `make bist-gates` on these layouts |
| Partition registers against the top's | within Table 3's allowance | -4.9 to +8.9 ps at SS, -5.3 to +24.9 ps at FF (routed, flat) | `make flat-timing` on these layouts |
| SLVT share | at most 25% of cells at each level | 10.59% (partition 3,103 of 30,152, top 3,911 of 30,239) | `make level-report` |
| Cells, partition and top | about 25,000 and 16,000 | 30,152 and 30,239 routed | `part_eco_full1`, `top_final_spine3` |

## Status

The design is **not signed off**, and no release has been made. The
partition's sign-off run ends in SIGNOFF OPEN: every miss stands on a row
of `signoff/pending` and every other item passes (slack, clocks and
electrical open). So does the top's (slack, electrical and levels open;
26 items passed, DRC and LVS among them); its first run on these layouts
had ended in SIGNOFF FAIL only on slack and record, since its pending rows
still named the old misses, and the run recorded in `runs/signoff.csv` is
the second, with the rows brought up to date. On these layouts, scan shift
through all 36 chains, BIST on the final netlists, the level report, the
port buffer check and the IR analysis pass (`make scan-shift`, `make
bist-gates`, `make level-report`, `make port-buffer-check`, `make
ir-drop`); flat timing fails on the rows of `flat_timing` in
`signoff/pending`.

RTL freeze was declared at commit 1dbada7. One change followed it, for the
reasons its commit gives: `slc_wb_inv`, a constant 1, left the slice
interface at commit 2774505. The outline is fixed and given in the table
below and in section 6.1 of the specification.

| Level | Die | Core | Utilization at freeze |
|---|---|---|---|
| `l2pc_part` | 131.922 um by 99.360 um | 131.706 um by 98.820 um | 53.0% (synthesized cells with scan flops, and macros) |
| `l2pc_top` | 1,165 um by 100 um | 0.216 to 1,164.784 um by 0.27 to 99.9 um | top region 59.3% |

Closed in this pass (`runs/l2pc_clock_lanes.rst`, section 9):

- The slice interface. With the clock lanes in the partitions and the
  clock spines at the top, every partition's registers sit within a few
  ps of the top's, and the top's hold now meets at every corner, the
  slice inputs of the outer partitions included (-176.1 ps at SS in run
  `route_s7`, with the forwarded clock). The partition's `sdc` item, which
  found no window for the slice inputs with the forwarded clock, passes.
- The partition's outputs meet their budgets at every corner (-22.9 ps on
  11 outputs and -3.5 ps hold before).
- The partition's ECO stage ends at zero router violations. After its
  repairs it now routes the whole block again from its global routes
  (`ECO_DRT_MODE=full` in `flow/common/route_eco.tcl`), as the route stage
  does: nine iterations, 1 h 41 min. The passes among fixed kept wires of
  the previous pass had gone from 4 to 3 to 2 violations without reaching
  zero, each costing about as much as a full route.
- The whole flow was rebuilt from an empty build folder on a new machine:
  both levels to their routed databases in 1 h 52 min, side by side, with
  the same figures as the runs before to the last digit; the partition's
  ECO, final and view stages then took 1 h 49 min, and the top's ECO and
  final stages 6 min.
- The top's final stage had stopped in the stock picture step (a crash of
  the GUI's clock tree viewer on the top with its clock spines); the
  session now ends after the project's own reports.

The sign-off runs hold open these items, each in `signoff/pending` with its
cause:

| Level | Check | Figure | Cause and next step |
|---|---|---|---|
| partition | slack | setup -1.5 ps at SS on 3 endpoints | the macro read stage; the ECO's estimate had +2.0 ps against a 5 ps margin, and its full route lost 3.5 ps: a wider setup margin |
| partition | clocks | port skew 56.8 ps against 46.9 on 7 of 888 port registers; clock-pin slew 91.9 ps at TT on 11 pins | leaf nets of the register tree and of the gated trees run 20 to 44 um on M2 and M3, which give the far registers 18 to 26 ps of wire and up to 90 ps of slew |
| partition | electrical | slew up to 371 ps on 13 pins at SS | logic pins that the ECO stage's repair_design left |
| top | slack | setup -13.2 ps on 30 inputs, -47.6 ps on two `scan_in` paths | `req3_addr[32]` into the request port's select registers; the partition's timing view keeps the scan flops' SI setup in func mode, where scan_en is held at 0 |
| top | electrical | slew up to 436 ps on 51 pins; 1,464 ports without a buffer | logic pins that the top's ECO stage (threshold swaps only) does not repair; the slcN ports that the partition buffers itself (`make port-buffer-check` passed on run `route_s6`), which the check does not see (a `tool:` row) |
| top | levels | the partition's run does not pass | the partition's open items |
| both | flat timing | ports -82.3 ps setup at SS on 367 endpoints; hold -9.3 ps at FF on 22 up-link paths into the top | the top's port budgets counted from the mean over every register (`scan_in[0]` into P0, slice inputs of P1 and P2, `req3_addr`); P2 to P4's up links into the top's link repeaters, with P0 and P7 up to 25 ps late at FF; in shift mode check_setup leaves 25,362 endpoints behind clock gates unconstrained (`runs/flat_timing.rst`) |

Open, in the order of the next work:

- The top's ECO stage repairs slew and setup as the partition's does, with
  its full route, from commit 235b6f0: a trial on this pass's routed top
  took the slew misses of the estimate from 47 to 4 and routed to zero
  violations in 1 h 22 min (`runs/l2pc_clock_lanes.rst`, section 9). The
  stage has not yet run to its end in the flow, and the top's figures above
  are those of its threshold swaps alone.
- The partition's clock: leaf nets on M2 and M3 (port skew and clock-pin
  slew above), and the tree itself, 257.7 ps against the 85 ps of Table 14.
  The builder hangs every register six or seven `BUFx12` stages behind the
  clock pin, and stronger buffers moved the latency by 10 ps at most
  (`runs/l2pc_part_clock_tree.rst`, section 5); a structure of its own (a
  spine with leaf buffers at its taps) is the next try, which changes the
  top's chains and Table 18's budgets with it.
- The top's `scan_in` paths in func mode: a view of the partition without
  the SI checks in that mode, or an exception with its proof.
- Flat timing's port paths and up-link hold above, and the hand-off views
  from these layouts.
- Detailed routing took 1 h 26 min for the partition and 1 h 10 min for
  the top on 7 threads each, side by side, and the partition's ECO route
  1 h 41 min on 8 (runs `part_route_lanes5`, `top_route_spine2` and
  `part_eco_full1`); a clean `make signoff` has not yet run these scripts
  from end to end.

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
| `make part-eco` | SLVT swaps on the failing setup paths of the routed partition, then repair of slew, setup and hold with new and resized cells, and the whole block routed again from its global routes |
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
