# ---------------------------------------------------------------------------
# grt_finish.tcl : top figures at global route
# ---------------------------------------------------------------------------
source $::env(TOP_FLOW_DIR)/report.tcl

stage_summary grt
top_clock_summary grt

# The clock spines' wires as the global router laid them (cts_finish.tcl):
# each hop's delay is meant to be mostly wire, as the lanes' is.
foreach net [[ord::get_db_block] getNets] {
  if {[string match spine_*_node* [$net getName]]} { report_net -digits 2 [$net getName] }
}
