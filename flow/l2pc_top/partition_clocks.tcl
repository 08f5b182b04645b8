# ---------------------------------------------------------------------------
# partition_clocks.tcl : clock arrival at each partition pin, final views
# ---------------------------------------------------------------------------
# Reads the final database with the extracted parasitics at each corner and
# the partition's final views (TOP_PART_VIEWS), as sign-off times the top,
# and prints for each partition the delay chain in front of its clock pin,
# the pin's arrival at the slow and fast corner, and the worst setup and
# hold slack from its slcN_* inputs. Writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/report.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(TOP_FLOW_DIR)/partition_clock_lib.tcl

set pins [partition_clock_arrivals]
foreach {partition chain} $::partition_chains {
  set stages {}
  foreach inst [chain_stages $chain] {
    lappend stages [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]
  }
  lassign [slice_input_slack $partition] setup hold
  puts [format "partition_clocks: %s chain %-14s %d stages %-40s pin %6.1f slow %6.1f fast  slice inputs setup %6.1f hold %6.1f ps" \
    $partition $chain [llength $stages] [join [lsort $stages] " "] \
    [dict get $pins slow $partition] [dict get $pins fast $partition] $setup $hold]
}
