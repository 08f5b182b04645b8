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

The routed slice partition (run `part_defects3`, of the RTL of commit
8fd9a68, drawn by the partition's half of `make pictures`): eight tag
macros in mirrored pairs along the south edge, flops in blue, logic to the
north and toward the inner (east) edge. The routed strip (run
`top_defects3`, of the same RTL) is in `doc/images/l2pc_top_routed.png`, and the
drop maps of both levels at 1.25 times the workload's power, from `make
ir-drop` on the layouts of runs `part_defects3` and `top_defects3`,
in `doc/images/l2pc_part_drop.png` and `doc/images/l2pc_top_drop.png`.

## Targets and results

The table gives the specification's targets against the latest measured
figures. Each names the run in `runs/runs.csv`, the sign-off run or the own
check that made it. The RTL of record is that of commit 8fd9a68, which
holds the six port repairs. Its function figures (snoop latency, walk,
requests, mutants, coverage) come from the function sign-off runs of
commit 681aed9 (RTL of 8fd9a68 and the bench with every test of the
repairs), recorded in `runs/l2pc_port_defects.rst`. The function sign-off
in CI of a clean clone of commit 0d083f7, whose bench adds the checks of
`runs/mutants.rst` section 4, gave the same mutant and coverage figures. The partition's
layout figures come from run `part_defects3` (that RTL, and the scripts of
commit 15957f0) and its sign-off run, and the top's from run
`top_defects3` (the same RTL and scripts, on the partition's final views)
and its sign-off run, both recorded in `runs/signoff.csv`. The own checks'
figures (scan shift, BIST, flat timing, level report, IR drop, port
buffers, scan-in cone) are those of the layouts of these two runs, made
at commit ea4fce6. The tag macro's view is typical-only with a 10% derate,
so every path through it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 938 ps at SS, 0.63 V, 100 C | routed and extracted: setup -39.6 ps at SS on 16 of 9,026 endpoints, all from `thru_dn_in` into the down lane's input registers, and -12.0 ps on 6 of 624 outputs of the down lane's registers; hold -5.6 ps at FF on 16 down-lane inputs; 23 pins over the slew limit | `signoff run signoff/l2pc_part.toml`, run `part_defects3` |
| Core clock, top | 938 ps | routed and extracted: setup -26.4 ps at SS on 5 of 10,476 endpoints, four slice inputs wired straight into P2 to P5 and one top path (-0.2 ps); hold -5.3 ps at FF on 5 slice inputs into P0 and P7; 19 pins over the slew limit | `signoff run signoff/l2pc_top.toml`, run `top_defects3` |
| Snoop latency | at most 10 cycles | 10 | bench under `signoff` |
| Walk of 256 sets | at most 256 cycles | 256 | bench under `signoff` |
| Accepted requests | about 3 of 4 a cycle, derived 2.9 | 2.73 a cycle | bench workload run |
| Partition utilization | 53% | 53.0% at freeze, 58.2% routed, over the level report's band of 48 to 58% | outline log, `signoff` run of `part_defects3`, `make level-report` |
| Partition tree | 85 ps at SS (Table 14) | 274.0 ps at SS (mean of the register clock pins), spread 59.1 ps; port skew 30.4 ps | `signoff` run of `part_defects3` |
| Partition clock-pin slew | 60 ps at typical | met on every register clock pin (the sign-off figure `clock_slew_ps` is 41.8) | `signoff` run of `part_defects3` |
| Partition clock pins at the top | one arrival (Table 3), within 10 ps of each other (Table 14) | 355.6 to 400.7 ps at SS (45.1 ps apart), 220.4 to 279.8 ps at FF, on the partition's final views as sign-off reads them (the flow's final report, on the tree views, reads 353.1 to 385.9 ps) | `make top-partition-clocks` at commit 9068247 on `top_defects3` |
| Top registers against the partitions' register mean | 15 ps (Table 14) | 2.3 ps at SS (top 622.5 ps, partitions 624.8 ps; routed, flat); the top's own skew 22.9 ps, port skew 10.3 ps, clock slew 32.9 ps | `make flat-timing`, `signoff` run of `top_defects3` |
| Layers | partition to M6, top to M7, M8 and M9 for supply | routing, DRC and LVS clean at both levels | `signoff` runs of `part_defects3` and `top_defects3` |
| Static IR drop | 3% per rail at 1.25 times peak power | VDD 1.623%, VSS 1.757% (partition 0.406% and 0.386%, top 1.217% and 1.371%) | `make ir-drop` on the layouts of `part_defects3` and `top_defects3` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | function `signoff` runs of commit 681aed9 |
| Line and branch coverage | 90% each | partition 99.7% and 98.9%; top 99.6% and 98.6% | function `signoff` runs of commit 681aed9 |
| Scan chains | four per partition, four at the top | all 36 shift, 38,814 flops; BIST passes on the final netlists | `make scan-shift`, `make bist-gates` on the layouts of `part_defects3` and `top_defects3` |
| Partition registers against the top's | 15 ps early, 40 ps late at FF (Table 14) | -22.3 to +18.4 ps at SS, -23.9 to +32.5 ps at FF (means of each partition's registers against the top's, routed, flat): P4 and P5 20.4 and 23.9 ps early at FF, over the budget | `make flat-timing` on the layouts of `part_defects3` and `top_defects3` |
| SLVT share | at most 25% of cells at each level | 10.90% (partition 3,454 of 31,840, top 3,384 of 29,890) | `make level-report` on the same layouts |
| Cells, partition and top | about 25,000 and 16,000 | 31,840 and 29,890 placed in the routed blocks (225,261 in all) | `signoff` runs of `part_defects3` and `top_defects3` |

## Status

The design is **not signed off**, and no release has been made.

Five port defects were found after RTL freeze and mended in one RTL change
(commit 5457059), each with a test in the bench that fails on the RTL of
commit 4088ccb (`runs/l2pc_port_defects.rst`). The partition of that RTL
was laid out (run `part_defects2`) and its sign-off ended in SIGNOFF OPEN
with one pending row. A sixth case then showed that the repair of the
second defect rested on fields of the SNP update that the interface leaves
free and on the order of the slice's answers. It was mended in commit
8fd9a68: a forward answered by an update that writes nothing now stays
listed until every walker command sent before that update has its CMD
answer written. Its tests (commits 5a11cd1 and 681aed9) fail on the RTL
before it, and the function sign-off of both levels passes on commit
681aed9, with the same survivors as before.

Both levels of the RTL of commit 8fd9a68 were laid out again (runs
`part_defects3` and `top_defects3`). The partition's final stage stopped
five times in its second round of repairs, first on two failures of the
resizer's buffer moves (RSZ-0074, and a crash in buffer removal) and then
on incremental detailed routes that stayed at 226 to 297 violations.
Commits cae7864 to 15957f0 change that round: its setup repair keeps to
sizing moves, and it routes the whole block again from the global routes,
as the ECO stage does. So run, the partition routed to zero violations,
but the route replaced the wires on which the round's repairs had been
timed. Its sign-off (`signoff run signoff/l2pc_part.toml`, run
`part_defects3`) ended in SIGNOFF FAIL on slack, electrical and the
recorded figures, with 26 checks passed, clocks, routing, DRC, LVS,
equivalence, gate simulation and IR among them. The misses are setup
-39.6 ps at SS on 16 down-lane input registers, hold -5.6 ps at FF on 16
of them, setup -12.0 ps on 6 of 624 outputs, and 23 pins over the slew
limit, each a row of `signoff/pending`; with those rows and the new
figures in `runs/signoff.csv` the three checks read open, open and
passed. The partition of run `part_defects2` (RTL of commit 5457059) had
closed all but the output row, so this layout is a step back. Two
trials after it did not help and were not kept (`runs/l2pc_port_defects.rst`,
section 3.2): a third round of repairs on a scratch copy, whose buffers on
long nets made hold 17 ps worse, and the lane registers held mid-way
across the partition, which missed the down lane's output budget by 31.5
ps at global route.

The top of that RTL ran its ECO and final stages on the partition's final
views (`make -o part-abstract top-final`, 7 threads, 1 h 57 min, the full
route of the ECO stage to zero violations in 1 h 46 min; final
report setup -11.8 ps, hold +7.6 ps, 29,890 cells). Its sign-off (`signoff
run signoff/l2pc_top.toml -j 8`, run `top_defects3`, signoff 1.6d, 32 min)
ended in SIGNOFF FAIL with 25 checks passed, clocks, routing, DRC, LVS,
equivalence, gate simulation, power, IR, bench, coverage and mutants
among them, and three failed:

- crossings: the synchronizers of the AHB crossing are cleared by the
  crossing reset of the port repairs, whose gate between their stages
  the check does not take as a reset, and the `scan_in` ports, whose setup
  func mode cuts, reach the partitions' scan inputs as asynchronous
  inputs. The two synchroniser entries of `signoff/l2pc_top.toml` now name
  the crossing reset's registers under `gated_by`, and a new entry of
  scheme `other` covers the scan inputs, which `make scan-in-cone` shows
  reach only SI pins; the check then passed (9 of 9).
- slack: setup -26.4 ps at SS on 5 endpoints, four of them slice inputs
  wired straight into P2 to P5, and hold -5.3 ps at FF on 5 slice inputs
  into P0 and P7. The top's clock reaches the partition pins 45.1 ps apart
  at SS on the final views, where Table 3 asks one arrival and Table 14 allows 10 ps, and
  these inputs carry that spread against their budgets. Each is a row of `signoff/pending`.
- record: the figures of run `top_final_spine3`.

With the changed entries and the new pending rows, a run of the failed
and open checks with `--record` (crossings, slack, electrical, levels,
and the checks whose figures it records) read crossings passed and
slack, electrical and levels open, and wrote their seven figures to
`runs/signoff.csv`; the full run's other figures lie within 2% of the
recorded ones. A whole sign-off run with them (`signoff run
signoff/l2pc_top.toml -j 7`, 35 min, at commit 901f839) then ended in
SIGNOFF OPEN: 27 checks passed, and slack, electrical and levels are open
on their pending rows. The own checks ran on both final netlists:
scan shift through all 36 chains, BIST on the netlists, port buffers, the
scan-in cone and IR drop pass; flat timing and the level report fail,
each a row of `signoff/pending`.

The layouts of the mended RTL are new runs of the whole flow, ECO stages
included. The tree holds no ECO script or patch outside the flow, so none
is left that the new layout does not need.

RTL freeze was declared at commit 1dbada7. Three changes followed it, each
for the reasons its commit and run record give:

- `slc_wb_inv`, a constant 1, left the slice interface at commit 2774505.
- The five port repairs of commit 5457059, each a case that failed a test
  of the bench on the RTL of commit 4088ccb: an update accepted at a
  snoop's P2 edge not seen; a second snoop passed a line the walker had
  invalidated; a core reset of the minimum length not reaching the
  partitions and the fabric side of the crossing; undefined snoop codes
  forwarded unchanged; COMMAND with both start bits starting a move.
- The release of a forward answered by a SNP update that writes nothing,
  commit 8fd9a68, after tests of the bench (commit 5a11cd1) in which a
  second snoop was answered from the old entry in M when that update named
  another way or came before the slice's CMD answer.

The outline is fixed and given in the table below and in section 6.1 of
the specification.

| Level | Die | Core | Utilization at freeze |
|---|---|---|---|
| `l2pc_part` | 131.922 um by 99.360 um | 131.706 um by 98.820 um | 53.0% (synthesized cells with scan flops, and macros) |
| `l2pc_top` | 1,165 um by 100 um | 0.216 to 1,164.784 um by 0.27 to 99.9 um | top region 59.3% |

Closed or changed in this pass (`runs/l2pc_port_defects.rst`):

- The six port defects above, with the documents stating the mechanisms
  as built (specification 2, 4.3, 4.5 and Table 8; interface 9, 11 and
  Table 15; model results R1 and R4).
- Eleven points of the documents that were false, missing or in
  disagreement with the RTL, among them the request latency of five
  cycles (interface 5, specification Table 21), the BIST with no clear
  after it, and the edges of the ports after each reset.
- CI runs the partition's function sign-off with mutants and coverage, in
  the background beside the partition's placement. A clean clone of
  commit 74ff31c passed `.ci/run` in 1,253 s (20.9 min), on a machine
  that also ran both levels' layouts on 14 threads, and clean clones of
  commits 46c058e and a7a5470 passed it with 14 of 14 checks.
- New tests for five mutant survivors of the mended RTL and one of the
  sixth repair (a bit of one forward-list slot's command count); one more
  is argued equivalent.
- Clean clones of commits 681aed9, eb12973 and fe7508e passed `.ci/run`
  with 14 of 14 checks, in about 22 minutes, 1,012 s and 970 s, beside the
  layouts.
- The top of the RTL of record laid out (run `top_defects3`) and signed
  off against the partition's final views, and the own checks run on both
  final netlists; the crossing entries of the AHB synchronizers name the
  crossing reset under `gated_by`, and the `scan_in` ports have an entry.
- Clean clones of commits 2556cd0, ea4fce6, 901f839, 9068247, a95ca6e
  and b02e719 passed `.ci/run` with 14 of 14 checks, in 1,008 s, about 17
  minutes, 854 s, 842 s, 846 s and 845 s, beside the layouts and sign-off
  runs.
- Checks for two faults that passed every run of the bench
  (`runs/mutants.rst`, section 4). In the walk run, slice 6 holds its
  command port through a pass of 22 commands, which with the closing drain
  must then arrive in 23 consecutive cycles, so a write-back queue of 21
  entries or fewer fails. In the ecc run, a snoop that hits only an
  uncorrectable way in way 1 to 7 must be forwarded with that way. Each
  check fails its run at both levels with its fault applied to a copy of
  the RTL and passes on the RTL of record, which is unchanged.
- Clean clones of commits 4102096, 0d083f7 and 5653d3d passed `.ci/run`
  with 14 of 14 checks, in 1,344 s, 1,342 s and 1,383 s (22 to 23 minutes)
  on a new machine, the first beside the runs of the new checks, over the
  aim of 20 minutes.
- The partition's misses of run `part_eco_leaves1` (setup -94.8 ps and
  slew on one rerouted input net, hold -8.1 ps from two sibling clock
  leaves): the final stage's second round of repairs now runs to its end,
  after `route_eco.tcl` gives a global route to any net to be routed that
  the incremental global route left without one (commit 8d9cc26), and
  those rows are gone from `signoff/pending` (run `part_defects2`).

The sign-off runs hold open these items, each in `signoff/pending` with its
cause:

| Level | Check | Figure | Cause and next step |
|---|---|---|---|
| partition | slack | setup -39.6 ps at SS on 16 of 9,026 endpoints from `thru_dn_in` into `u_link.lane_dn[*]`; hold -5.6 ps at FF on 16 of them; output setup -12.0 ps on 6 of 624 outputs | the second round of the final stage routed the whole block again after its repairs, which were timed on the ECO's wires (worst input net 126 ps of wire, 384 ps of slew at the D pin); the outputs run from the down lane's registers through the hold buffers for the output hold budget of -40 ps at FF. Next: a second round whose route keeps the repaired wires, with the hold repair after the long-net buffers, then a repair that trades the hold buffers' delay against the outputs' setup (run `part_defects3`) |
| partition | electrical | slew up to 462 ps on 23 pins at SS (`wire2602/A`) | long nets of the second round's full route that its repairs had not seen (run `part_defects3`) |
| top | slack | setup -26.4 ps at SS on 5 endpoints (`slc4_req_ready`, `slc5_req_ready`); hold -5.3 ps at FF on 5 (`slc7_upd_tag[15]`) | slice inputs wired straight to partition pins, against partition clocks that reach the pins 45.1 ps apart at SS on the final views, where Table 14 allows 10 ps (P4 and P5 earliest, P0 and P7 latest): the top's delay chains were balanced at its tree stage on the partition's tree views, whose clock lane arcs are shorter. Next: more delay stages for P1 to P6 and the top's registers on the final views (run `top_defects3`) |
| top | electrical | slew up to 327 ps on 19 pins at SS (348 ps at FF); 1,464 ports without a buffer | pins on the wires of the ECO stage's full route, which its repairs had timed on the route stage's wires; the slcN ports that the partition buffers itself (`make port-buffer-check` passes), which the check does not see (a `tool:` row, tried again on this run) |
| top | levels | the partition's run does not pass | the partition's slack and electrical rows |
| both | flat timing | ports -67.1 ps setup at SS on 926 endpoints; one top path -0.2 ps; hold -4.1 ps at FF on 88 endpoints inside each partition and -10.4 ps on 69 slice inputs into P0 and P7 | on the layouts of runs `part_defects3` and `top_defects3`: the port budgets counted from the mean over every register, partitions included; hold inside the partitions a few ps worse flat than alone, as the partition's own sign-off already misses hold; the partition clock spread of the top's slack row, which also puts P4 and P5 20.4 and 23.9 ps early at FF against Table 14's 15 ps; in shift mode check_setup leaves 25,602 endpoints behind clock gates unconstrained |
| partition | level report | utilization 58.2% of the core, over the band of 48 to 58% | the cells grew from 53.0% at freeze through the tree, the hold repair and the ECO and final rounds (`make level-report`) |

Open, in the order of the next work:

- The partition's second round of repairs in the final stage: a route
  that keeps the wires on which its repairs were timed, with the hold
  repair after the buffers on long nets, and the misses of run
  `part_defects3` (input setup and hold on the down lane, output setup
  behind the hold buffers, slew on long nets).
- The top's clock to the partitions: the delay chains in front of each
  partition's clock pin were balanced on the tree views; on the final
  views P0 and P7, which have no stages, arrive 45 ps after P5. P1 to P6
  and the top's register tree need more stages, either by a clock ECO on
  the routed top or by the top's tree stage on the final views. A trial
  of seven stages (`make top-clock-trim-trial`, an estimate) brought the
  pins within 10.1 ps at SS and every slice input's setup to +7.5 ps or
  more, and left hold at P0 and P7 at -2.3 and -4.5 ps
  (`runs/l2pc_port_defects.rst`, section 3.3). Then the top's slew on
  the full route's wires.
- The partition's tree, 274.0 ps against the 85 ps of Table 14 (255.8 ps
  in run `part_defects2`). The
  builder hangs every register six or seven `BUFx12` stages behind the
  clock pin, and stronger buffers moved the latency by 10 ps at most
  (`runs/l2pc_part_clock_tree.rst`, section 5); a structure of its own (a
  spine with leaf buffers at its taps) is the next try, which changes the
  top's chains and Table 18's budgets with it.
- Flat timing's port reference and its shift-mode gated registers, and the
  hand-off views and release run of both levels.

Known weaknesses, found by the bench, the models, the runs or by reading the
design:

- The snoop latency is 10 cycles, at the bound, with no cycle of margin.
- Each request stream has eight tracker entries of its own, so one stream
  alone is held to about 0.73 requests a cycle.
- A slice must serve a forward for a line that it has already let go; the
  interface gives that obligation no time bound.
- The rule that no snoop goes to a losing partition after the walk cannot be
  seen at the ports, so the bench checks only its outcome at the rebind.
- Mutant survivors of the function sign-off of commit 681aed9
  (`runs/l2pc_port_defects.rst`, section 2): the partition's BIST address
  select (mutant 14, visible only at the partition's own ports), and at the
  top mutant 28, the first stage of the crossing's request synchronizer,
  argued equivalent from the reset timing of the two sides.
- A forward answered by a SNP update that writes nothing waits for every
  walker command sent before that update, not only for those to its set
  and way, so during a walk with a slow slice it can hold its snoop credit
  for as long as the slice takes to answer those commands. Until the
  invalidate is written, a snoop after a ReadShared is answered from the
  forward's S (01001), not as a miss.
- The message model keeps one update queue, so it does not exercise the
  wait of rule R4; the bench's walk test does.
- A second core reset that starts within about ten cycles of the previous
  one's handshake can, with a slow synchronizer and a transfer starting in
  a one-cycle window, let the core side of the crossing act on a toggle of
  the fabric side before the fabric side has taken the new reset. A stress
  run of back-to-back resets with gaps of 0 to 40 cycles never hit it.
- The walk run's held-port check passes a write-back queue of 22 or 23
  entries, its count of 22 commands is set for the default depth of 24
  (at a depth of 8 the RTL of record fails it), and its hold of 320
  cycles leaves about 60 cycles over the pass. The ECC case holds one
  uncorrectable way per set, so the choice among several and a listed
  forward over an uncorrectable way are not tested
  (`runs/mutants.rst`, section 4.1).
- Undefined snoop codes at the partition's own `dn_snp_type` are tested
  only through the top.
- The top's own logic came out at about 29,000 cells routed against the
  plan's 16,000.
- In `flow/common/route_eco.tcl` the buffers halfway on long nets come
  after the hold repair, so that they can undo it where they shorten a
  path at FF (hold -5.6 to -22.5 ps in a trial on the partition, run
  `part_round3_try1`), and nothing in the stage repairs hold after them.
- The top's final report reads the partition's tree views, on which its
  clock tree was balanced, not the final views that its ECO stage and
  sign-off read, so its slack (-11.8 ps in run `top_defects3`) is not
  sign-off's (-26.4 ps).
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
| `make ci` | the test command: function sign-off of both levels with mutants and coverage, the four-state reset check, the IR verdict, wire-type, port-buffer and scan-in-cone cases, the partition through placement with its floorplan check, early sign-off of both levels; `.ci/run` installs what it needs and calls it |
| `make model` | builds and checks the two Murphi models |
| `make reset-check` | the four-state simulation in Icarus in which no control output of the top may be unknown after reset |
| `make part-place` ... `make part-abstract` | the partition flow by stage, to GDS and the views of three corners |
| `make part-tree-views` | the partition's views from its clock tree stage, from which the top is built |
| `make part-eco` | SLVT swaps on the failing setup paths of the routed partition, then clock-leaf clones, repair of slew, setup and hold with new and resized cells, buffers on long nets, and the whole block routed again from its global routes; `make part-final` then swaps and repairs once more on those wires |
| `make top-eco` | SLVT swaps on the failing setup paths of the routed top, against the routed partition's views, then the repairs and full route of the partition's ECO, and swaps once more |
| `make top-place` ... `make top-final` | the top flow by stage, to GDS |
| `make handoff` | both levels to GDS, and every hand-off view with a manifest in `build/handoff` |
| `make port-buffer-check` | each top slice port meets one partition pin whose only load or driver is a buffer |
| `make scan-in-cone` | each top `scan_in` port reaches only the SI pin of a scan flop whose SE is `scan_en`, the proof of the func mode's false path from `scan_in` |
| `make signoff` | `make handoff`, sign-off of both levels and the own checks below |
| `make flat-timing` | flat timing of both netlists with each level's SPEF, both modes and corners |
| `make scan-shift`, `make bist-gates` | scan shift through all 36 chains and the BIST run on the netlists |
| `make top-partition-clocks` | the clock arrival at each partition pin on the final top and the partition's final views, with the delay chain in front of it and the slack of the slice inputs |
| `make top-clock-trim-trial` | a trial of more delay stages in the partitions' clock chains on the final top, timed as an estimate; no stage of the flow |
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
