# ---------------------------------------------------------------------------
# abstract.tcl : one corner's timing view, and the LEF, of the block
# ---------------------------------------------------------------------------
set corner $::env(PART_VIEW_CORNER)
set source $::env(PART_VIEW_SOURCE)
set views  $::env(PART_VIEW_DIR)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }

# Routed views read the extracted SPEF. Tree views, from which the top is
# built while the partition routes, and placed views, which only the CI top
# synthesis uses, estimate the wires from the placement.
switch $source {
  final {
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  tree {
    read_db $::env(RESULTS_DIR)/4_cts.odb
    source $::env(PART_FLOW_DIR)/parasitics.tcl
    source $::env(PART_FLOW_DIR)/report.tcl
  }
  place {
    read_db $::env(RESULTS_DIR)/3_place.odb
    source $::env(PART_FLOW_DIR)/parasitics.tcl
  }
  default { error "abstract: PART_VIEW_SOURCE must be final, tree or place" }
}

# Port budgets against the built tree, without the driving cell, which
# write_timing_model would count into every arc. The SPEF is read again
# after the SDC's loads.
set ::clock_tree_built [expr {$source ne "place"}]
set ::part_timing_view 1
read_sdc $::env(PART_SDC)

# With the generated clock on a clock lane's output the view gets no arc
# through the lane, and a top never clocks the partitions farther out;
# forward_arc.py folds the edge arcs written without it into a
# combinational one.
foreach clock [get_clocks -quiet core_clk_lane*_out] { delete_generated_clock $clock }
if {$source eq "final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  source $::env(PART_FLOW_DIR)/report.tcl
  part_clock_summary $corner
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name l2pc_part_$corner $views/l2pc_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/l2pc_part.lef

  # The obstructions start at the lowest shape, which moves between the
  # tree and the routed database. Each covers the whole die instead, so that
  # the top laid out with the tree views has the routed partition's LEF.
  set die [[ord::get_db_block] getDieArea]
  set box [format "RECT  %g %g %g %g ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set file [open $views/l2pc_part.lef]
  set lines [split [read $file] "\n"]
  close $file
  set inside 0
  set rewritten {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} { set inside 1 }
    if {[string trim $line] eq "END"} { set inside 0 }
    if {$inside && [string match "RECT *" [string trim $line]]} { set line "     $box" }
    lappend rewritten $line
  }
  set file [open $views/l2pc_part.lef w]
  puts -nonewline $file [join $rewritten "\n"]
  close $file
}

# Mean register latency behind the clock pin, which the top's tree waits for
if {$corner eq "slow" && $source ne "place"} {
  set means [lindex [::clock_arrival::measure core_clk] 2]
  set latency [expr {1e12 * [lindex [dict values $means] 0]}]
  set file [open $views/l2pc_part_latency.txt w]
  puts $file [format "%.1f" $latency]
  close $file
  puts [format "Mean register latency %.1f ps (slow)" $latency]
}
