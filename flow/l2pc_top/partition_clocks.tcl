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

set pins  [partition_clock_arrivals]
set block [ord::get_db_block]
# The chain that clocks each partition (cts_finish.tcl)
set chains {u_part0 u_part3_lane2 u_part1 u_part3_lane1 u_part2 u_part3_lane0 u_part3 u_part3_clock
            u_part4 u_part4_clock u_part5 u_part4_lane0 u_part6 u_part4_lane1 u_part7 u_part4_lane2}
foreach {partition chain} $chains {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match "${chain}_delay_*" [$inst getName]]} {
      lappend stages [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]
    }
  }
  set number [string range $partition 6 end]
  set inputs {}
  foreach port [get_ports slc${number}_*] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port }
  }
  if {![llength $inputs]} { error "partition_clocks: no slc${number}_* inputs" }
  # A first form of this script, with the worst-slack queries once before
  # the loop, stopped with signal 11 before its first line of figures; the
  # cause was not found, and this form, with the query here, runs.
  sta::worst_slack_cmd max
  set setup [get_property [lindex [find_timing_paths -from $inputs -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -from $inputs -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
  puts [format "partition_clocks: %s chain %-14s %d stages %-40s pin %6.1f slow %6.1f fast  slice inputs setup %6.1f hold %6.1f ps" \
    $partition $chain [llength $stages] [join [lsort $stages] " "] \
    [dict get $pins slow $partition] [dict get $pins fast $partition] $setup $hold]
}
