# ---------------------------------------------------------------------------
# forward_route.tcl : the clock lanes' wires routed again on M5 and M6
# ---------------------------------------------------------------------------
# Each clock lane crosses the partition from its entry buffer at the inner
# (east) edge to its exit buffer at the outer (west) edge. Among the other
# tree nets on M4 to M6 the global router gave such a wire detours down to
# M2 (run l2pc_clock_hops: 86 ps of a 135 ps hop at SS in the wire); routed
# alone with the clock layers set to M5 and M6 it came out straight (run
# l2pc_clock_forward_route). Inside the global-route stage's own session the
# changed layers were not taken up, so this runs in a session of its own,
# loaded from the stage's database and guides, and writes both back. The
# router routes again only a net whose pins moved, so each wire is rebuilt
# as a new net between the same two pins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
read_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

set block [ord::get_db_block]
set lanes {}
for {set k 0} {[set entry [$block findInst u_clk_lane${k}_entry.u_buf]] ne "NULL"} {incr k} {
  set exit [$block findInst u_clk_lane${k}_exit.u_buf]
  if {$exit eq "NULL"} { error "forward_route: lane $k has no exit buffer" }
  set output [$entry findITerm Y]
  set input  [$exit findITerm A]
  set old [$output getNet]
  if {$old eq "NULL" || [$input getNet] ne $old} { error "forward_route: lane $k's entry buffer does not drive its exit buffer" }
  if {[llength [$old getITerms]] != 2 || [llength [$old getBTerms]] != 0} {
    error "forward_route: the lane wire [$old getName] has other pins than its two buffers"
  }
  lappend lanes [list $entry $exit $output $input $old]
}
if {[llength $lanes] != 3} { error "forward_route: found [llength $lanes] clock lanes, expected 3" }

puts "Lane wires before:"
foreach lane $lanes { report_net -digits 3 [[lindex $lane 4] getName] }

set_routing_layers -clock M5-M6
global_route -start_incremental
set new_nets {}
foreach lane $lanes {
  lassign $lane entry exit output input old
  set name [$old getName]
  $entry setDoNotTouch 0
  $exit setDoNotTouch 0
  $output disconnect
  $input disconnect
  set new [odb::dbNet_create $block ${name}_straight]
  $new setSigType CLOCK
  $output connect $new
  $input connect $new
  $entry setDoNotTouch 1
  $exit setDoNotTouch 1
  lappend new_nets $new
}
global_route -end_incremental
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach lane $lanes { odb::dbNet_destroy [lindex $lane 4] }

estimate_parasitics -global_routing
puts "Lane wires after:"
foreach new $new_nets { report_net -digits 3 [$new getName] }

# Each wire's guides by layer, so that the log shows whether it left M5 and M6
write_guides $::env(RESULTS_DIR)/route.guide
foreach new $new_nets {
  set file [open $::env(RESULTS_DIR)/route.guide]
  set inside 0
  set layers {}
  while {[gets $file line] >= 0} {
    if {$line eq [$new getName]} { set inside 1; continue }
    if {$inside && $line eq ")"} break
    if {$inside && [llength $line] == 5} { dict incr layers [lindex $line 4] }
  }
  close $file
  puts "Lane wire [$new getName] guides by layer: $layers"
  if {![dict size $layers]} { error "forward_route: no guides written for [$new getName]" }
}

# Timing is read at the detailed route: parasitics estimated from guides read
# back into a new session are not those of the stage.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
