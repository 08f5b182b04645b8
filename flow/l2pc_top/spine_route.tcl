# ---------------------------------------------------------------------------
# spine_route.tcl : the clock spines' wires routed again on M6 and M7
# ---------------------------------------------------------------------------
# A hop of a clock spine (cts_finish.tcl) is mostly wire, as a partition's
# clock lane is, so its delay follows the layer that the wire takes. The
# global router gave the hops' long runs to M4 to M7 at will, and the pins
# of P3 and P4, three hops down, came out up to 22 ps earlier at SS than the
# tree stage had balanced them on M5's resistance (run l2pc_clock_spine).
# Each hop wire is routed again alone on M6 and M7. A lane's long run lies
# on M6 (the partition's forward_route.tcl), at 11.9 ohm/um in the
# platform's figures; a hop's long run is upright, and M7 (12.5 ohm/um) is
# the upright layer nearest to that, where M5 has 19.3. The tree stage
# estimates the lanes (in the partition's tree views) and the hops alike, on
# M5, so the two stay matched once both are routed. It runs in a session of its own loaded
# from the stage's database and guides, which are both written back. The
# router routes again only a net whose pins moved, so each wire is rebuilt
# as a new net on the same pins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
read_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

set block [ord::get_db_block]
set spines {}
foreach net [$block getNets] {
  if {[regexp {^spine_(west|east)_node\d+$} [$net getName]]} { lappend spines $net }
}
# Three hops on the east side, five on the west (two for the register tree)
if {[llength $spines] != 8} { error "spine_route: found [llength $spines] spine wires, expected 8" }

source $::env(TOP_FLOW_DIR)/report.tcl
top_clock_summary spine_before
puts "Spine wires before:"
foreach net $spines { report_net -digits 3 [$net getName] }

set_routing_layers -clock M6-M7
global_route -start_incremental
set new_nets {}
foreach old $spines {
  set name [$old getName]
  set iterms [$old getITerms]
  if {[llength [$old getBTerms]]} { error "spine_route: $name reaches a port" }
  set new [odb::dbNet_create $block ${name}_m67]
  $new setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new
  }
  lappend new_nets $new
}
global_route -end_incremental
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach old $spines { odb::dbNet_destroy $old }

estimate_parasitics -global_routing
puts "Spine wires after:"
foreach new $new_nets { report_net -digits 3 [$new getName] }
top_clock_summary spine_after

# Each wire's guides by layer, so that the log shows whether it left M6 and M7
write_guides $::env(RESULTS_DIR)/route.guide
set file [open $::env(RESULTS_DIR)/route.guide]
set guides [split [read $file] "\n"]
close $file
foreach new $new_nets {
  set at [lsearch -exact $guides [$new getName]]
  if {$at < 0} { error "spine_route: no guides written for [$new getName]" }
  set layers {}
  for {set i [expr {$at + 2}]} {[lindex $guides $i] ne ")"} {incr i} {
    set line [lindex $guides $i]
    if {[llength $line] == 5} { dict incr layers [lindex $line 4] }
  }
  puts "Spine wire [$new getName] guides by layer: $layers"
  if {![dict size $layers]} { error "spine_route: no guides written for [$new getName]" }
}

# Timing is read at the detailed route: parasitics estimated from guides read
# back into a new session are not those of the stage.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
