# ---------------------------------------------------------------------------
# cts_prepare.tcl : macro clocks and clock lanes off the tree
# ---------------------------------------------------------------------------
# The tree builder would give the tag macros a tree of their own, clocked
# well before the registers, so their clock pins wait outside until the
# register tree stands (cts_finish.tcl). The clock lanes' entry buffers are
# dont_touch, which the tree builder cannot connect to (ODB-0370); they wait
# outside too and go back on their lane inputs after the tree.
set block [ord::get_db_block]

set ::part_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "cts_prepare: [$inst getName]/clk has no net" }
  dict set ::part_macro_clocks [$inst getName] [$net getName]
  $pin disconnect
}

set ::part_lane_inputs {}
for {set k 0} {[set entry [$block findInst u_clk_lane${k}_entry.u_buf]] ne "NULL"} {incr k} {
  set pin [$entry findITerm A]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "cts_prepare: [$entry getName]/A has no net" }
  dict set ::part_lane_inputs [$entry getName] [$net getName]
  $entry setDoNotTouch 0
  $pin disconnect
  $entry setDoNotTouch 1
}
if {[dict size $::part_lane_inputs] != 3} { error "cts_prepare: found [dict size $::part_lane_inputs] clock lanes, expected 3" }

puts "Clock pins off the tree: [dict size $::part_macro_clocks] macros and [dict size $::part_lane_inputs] clock lane entries"
