# ---------------------------------------------------------------------------
# clock_trim_trial.tcl : delay stages for the partitions' clocks, a trial
# ---------------------------------------------------------------------------
# Not a stage of the flow and writes nothing: on the final top, with the
# partition's final views and the extracted parasitics at each corner, it
# adds BUFx10 stages to each partition's delay chain (one for every 22 ps
# that its pin arrives before the latest pin at SS), trims each new stage's
# size toward that arrival, and prints the pins' arrivals, the slice
# inputs' slack and the worst paths. It judges whether a clock ECO on the
# routed top would close the slice inputs (make top-clock-trim-trial).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/report.tcl
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
source $::env(TOP_FLOW_DIR)/partition_clock_lib.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set stage_master [$db findMaster BUFx10_ASAP7_75t_L]
set trim {}
foreach size {2 3 4 4f 5 6f 8 10 12} { lappend trim [$db findMaster BUFx${size}_ASAP7_75t_L] }

# The last stage of each chain: the one whose output drives a load that is
# not a stage of the chain
set tails {}
foreach {partition chain} $::partition_chains {
  set stages [chain_stages $chain]
  foreach stage $stages {
    set output [$stage findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output && [[$iterm getInst] getName] ni [lmap s $stages {$s getName}]} { dict set tails $partition $stage }
    }
  }
}

# New BUFx10 after the last stage of a partition's delay chain, which
# takes that stage's loads, placed on it, and becomes the last stage (an
# estimate: the new nets have no parasitics, the others keep their
# extracted ones)
set count 0
proc add_stage {partition} {
  global block stage_master count tails
  if {![dict exists $tails $partition]} { error "clock_trim_trial: no last stage in the chain of $partition" }
  set tail [dict get $tails $partition]
  set net [[$tail findITerm Y] getNet]
  set stage [odb::dbInst_create $block $stage_master trial_${partition}_$count]
  set new [odb::dbNet_create $block trial_net_${partition}_$count]
  incr count
  $new setSigType CLOCK
  set moved {}
  foreach it [$net getITerms] { if {$it ne [$tail findITerm Y]} { lappend moved $it } }
  foreach it $moved { $it disconnect; $it connect $new }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $new
  lassign [$tail getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  dict set tails $partition $stage
  return $stage
}
set a [partition_clock_arrivals]
set target [tcl::mathfunc::max {*}[dict values [dict get $a slow]]]
puts "clock_trim_trial: target $target"
set added {}
foreach {p chain} $::partition_chains {
  set need [expr {$target - [dict get $a slow $p]}]
  set n [expr {int(round($need / 22.0))}]
  set stages {}
  for {set i 0} {$i < $n} {incr i} { lappend stages [add_stage $p] }
  dict set added $p $stages
  puts "clock_trim_trial: $p need $need stages $n"
}
# trim: each stage of a partition, best master for the slow-corner target
for {set round 0} {$round < 2} {incr round} {
  dict for {p stages} $added {
    foreach st $stages {
      set best ""
      foreach m $trim {
        $st swapMaster $m
        set t [dict get [partition_clock_arrivals] slow $p]
        set off [expr {abs($t - $target)}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $m] }
      }
      $st swapMaster [lindex $best 1]
    }
  }
}
set a [partition_clock_arrivals]
foreach {p chain} $::partition_chains {
  lassign [slice_input_slack $p] s h
  puts [format "clock_trim_trial: %s stages %d pin %.1f slow %.1f fast slice setup %.1f hold %.1f" $p [llength [dict get $added $p]] [dict get $a slow $p] [dict get $a fast $p] $s $h]
}
puts "clock_trim_trial: worst setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
