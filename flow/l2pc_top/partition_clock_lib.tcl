# ---------------------------------------------------------------------------
# partition_clock_lib.tcl : the partitions' clock chains, for the reports
# ---------------------------------------------------------------------------
# Shared by partition_clocks.tcl and clock_trim_trial.tcl. The chain that
# clocks each partition is that of ::partition_chains in cts_finish.tcl,
# which keeps its own copy, since that file keys the clock tree stage.
set ::partition_chains {
  u_part0 u_part3_lane2  u_part1 u_part3_lane1  u_part2 u_part3_lane0  u_part3 u_part3_clock
  u_part4 u_part4_clock  u_part5 u_part4_lane0  u_part6 u_part4_lane1  u_part7 u_part4_lane2
}

# The delay stages of a chain, as cts_finish.tcl names them
proc chain_stages {chain} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${chain}_delay_*" [$inst getName]]} { lappend stages $inst }
  }
  return $stages
}

# Worst setup and hold slack from a partition's slcN_* inputs
proc slice_input_slack {partition} {
  set number [string range $partition 6 end]
  set inputs [get_ports slc${number}_* -filter "direction == input"]
  if {![llength $inputs]} { error "partition_clock_lib: no slc${number}_* inputs" }
  # A first form of partition_clocks.tcl, with the worst-slack queries once
  # before its loop, stopped with signal 11 before its first line of
  # figures; the cause was not found, and the query here lets it run.
  sta::worst_slack_cmd max
  set setup [get_property [lindex [find_timing_paths -from $inputs -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -from $inputs -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
  return [list $setup $hold]
}
