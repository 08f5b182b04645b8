# ---------------------------------------------------------------------------
# cts_finish.tcl : balanced partition clocks, port budgets, repair
# ---------------------------------------------------------------------------
source $::env(TOP_FLOW_DIR)/report.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![string is double -strict $::env(TOP_PART_LATENCY)]} {
  error "cts_finish: no partition latency in the views ($::env(TOP_PART_LATENCY))"
}

# ===========================================================================
# Partition clock drivers
# ===========================================================================
# One BUFx12 for each of the eight pins, in the top region beside the pin,
# driven from the port net ahead of the tree. Until then the port net drives
# only the roots of the tree.
set port_net   [[$block findBTerm core_clk] getNet]
set tree_loads [$port_net getITerms]
if {![llength $tree_loads]} { error "cts_finish: [$port_net getName] drives no tree root" }

set driver_master [$db findMaster BUFx12_ASAP7_75t_L]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set core  [$block getCoreArea]

foreach pin_name [dict keys $::top_partition_clocks] {
  lassign [split $pin_name /] name terminal
  if {$terminal eq "core_clk"} {
    set chain ${name}_clock
  } elseif {[regexp {^thru_clk_in\[(\d)\]$} $terminal -> lane]} {
    set chain ${name}_lane$lane
  } else {
    error "cts_finish: unexpected partition clock pin $pin_name"
  }
  set inst [$block findInst $name]
  set pin  [$inst findITerm $terminal]
  set pin_box  [$pin getBBox]
  set part_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] >= [$part_box xMax] - 1000} {
    set x [expr {[$part_box xMax] + 6 * $dbu}]
  } else {
    set x [expr {[$part_box xMin] - 6 * $dbu - [$driver_master getWidth]}]
  }
  set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_h) * $row_h}]

  set buffer [odb::dbInst_create $block $driver_master ${chain}_buffer]
  set clock_net [odb::dbNet_create $block ${chain}_pin]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set ::chain_loads($chain)  [list [$buffer findITerm A]]
  set ::chain_stages($chain) {}
  puts [format "Partition clock %s from %s at %.2f %.2f" $pin_name [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ===========================================================================
# Clock spines
# ===========================================================================
# A lane is mostly wire (two BUFx12f and the wire across a partition), and
# shrinks less at the fast corner than a chain of buffers. Each side's
# drivers therefore hang on a spine of hops of the same make: a BUFx12f, the
# lanes' own cell, whose output wire runs from one end of the top region's
# rows to the other. Lane 2's driver stays on the port net; lane 1's sits
# behind one hop, lane 0's behind two and the clock pin's behind three, so
# that every partition's clock passes three hops of mostly wire, in the top
# or in the lanes. The register tree's chain starts two hops behind the
# west spine's third, since the partitions' registers sit a partition tree
# (229 ps at SS) behind their pins: with no hop there, a chain of buffers in
# its place left the top's registers 20 to 30 ps early at FF against the
# partitions' (offsets up to +27.1 ps), with one hop up to +25.3 ps, and with
# two -7.7 to +14.7 ps (trials on one tree, runs/l2pc_clock_spine.rst). The
# delay stages below only trim.
set ::hop_master [$db findMaster BUFx12f_ASAP7_75t_L]
if {$::hop_master eq "NULL"} { error "cts_finish: no BUFx12f_ASAP7_75t_L" }
set register_hops 2
set west_edge [[[$block findInst u_part3] getBBox] xMax]
set east_edge [[[$block findInst u_part4] getBBox] xMin]
set middle [expr {($west_edge + $east_edge) / 2}]
set hop_w [$::hop_master getWidth]
set row_low  [expr {[$core yMin] + $row_h}]
set row_high [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_h - 2) * $row_h}]
# Hop k of a side stands at the rows' low end beside the middle for odd k,
# and at their high end beside the partition for even k.
proc hop_place {side k} {
  upvar 1 west_edge west_edge east_edge east_edge middle middle hop_w hop_w row_low row_low row_high row_high dbu dbu
  set inner [expr {8 * $dbu}]
  set outer [expr {9 * $dbu}]
  if {$side eq "west"} {
    set x [expr {$k % 2 ? $middle - $inner - $hop_w : $west_edge + $outer}]
  } else {
    set x [expr {$k % 2 ? $middle + $inner : $east_edge - $outer - $hop_w}]
  }
  return [list $x [expr {$k % 2 ? $row_low : $row_high}]]
}
set spine_hops [dict create west [expr {3 + $register_hops}] east 3]
dict for {side hops} $spine_hops {
  set node $port_net
  set ::spine_node($side,0) $node
  for {set k 1} {$k <= $hops} {incr k} {
    set hop [odb::dbInst_create $block $::hop_master spine_${side}_hop$k]
    set net [odb::dbNet_create $block spine_${side}_node$k]
    $net setSigType CLOCK
    [$hop findITerm A] connect $node
    [$hop findITerm Y] connect $net
    lassign [hop_place $side $k] x y
    $hop setLocation $x $y
    $hop setPlacementStatus PLACED
    set node $net
    set ::spine_node($side,$k) $net
    puts [format "Clock spine %s hop %d at %.2f %.2f" $side $k [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
# Each driver onto its node
foreach {chain side k} {u_part3_lane2 west 0 u_part3_lane1 west 1 u_part3_lane0 west 2 u_part3_clock west 3
                        u_part4_lane2 east 0 u_part4_lane1 east 1 u_part4_lane0 east 2 u_part4_clock east 3} {
  set ::chain_source($chain) $::spine_node($side,$k)
  foreach iterm $::chain_loads($chain) { $iterm connect $::chain_source($chain) }
}
set ::chain_source(core_clk) $::spine_node(west,[expr {3 + $register_hops}])
foreach iterm $tree_loads { $iterm connect $::chain_source(core_clk) }
puts "Register tree chain behind [$::chain_source(core_clk) getName] ($register_hops hops after the west spine's third)"

proc chain_source {chain} { return $::chain_source($chain) }

# Chain that clocks each partition: P3 (P4) at its pin, the others through
# lane 0, 1 or 2 of P3 (P4) and the lanes farther out
set ::partition_chains {
  u_part0  u_part3_lane2
  u_part1  u_part3_lane1
  u_part2  u_part3_lane0
  u_part3  u_part3_clock
  u_part4  u_part4_clock
  u_part5  u_part4_lane0
  u_part6  u_part4_lane1
  u_part7  u_part4_lane2
}
foreach chain [dict values $::partition_chains] {
  if {![info exists ::chain_loads($chain)]} { error "cts_finish: no driver for $chain" }
}

set ::chain_loads(core_clk)  $tree_loads
set ::chain_stages(core_clk) {}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Delay chains
# ===========================================================================
# A chain is a row of buffers between the port net and its loads, newest
# first. Stages are BUFx10, about 25 ps at the slow corner, which sits
# mid-range among the buffers, so a stage can be trimmed either way: BUFx6f
# is about 0.8 and BUFx4 about 1.25 times as slow.
set ::stage_master [$db findMaster BUFx10_ASAP7_75t_L]
set ::stage_delay  25.0
set ::trim_masters {}
foreach size {2 3 4 4f 5 6f 8 10 12} {
  set master [$db findMaster BUFx${size}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "cts_finish: no BUFx${size}_ASAP7_75t_L" }
  lappend ::trim_masters $master
}

# New stage at the head of the chain, beside its first load
proc add_stage {chain} {
  set block [ord::get_db_block]
  set source [chain_source $chain]
  set number [incr ::chain_count($chain)]
  set stage [odb::dbInst_create $block $::stage_master ${chain}_delay_$number]
  set net [odb::dbNet_create $block ${chain}_delayed_$number]
  $net setSigType CLOCK
  set box [[lindex $::chain_loads($chain) 0] getBBox]
  [$stage findITerm A] connect $source
  [$stage findITerm Y] connect $net
  foreach iterm $::chain_loads($chain) { $iterm connect $net }
  $stage setLocation [$box xMin] [$box yMin]
  $stage setPlacementStatus PLACED
  set ::chain_loads($chain)  [list [$stage findITerm A]]
  set ::chain_stages($chain) [linsert $::chain_stages($chain) 0 $stage]
}

# Head stage out again, its loads back on the port net
proc drop_stage {chain} {
  set block [ord::get_db_block]
  set source [chain_source $chain]
  set stage [lindex $::chain_stages($chain) 0]
  set net [[$stage findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne [$stage getName]} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm connect $source }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  set ::chain_loads($chain)  $loads
  set ::chain_stages($chain) [lrange $::chain_stages($chain) 1 end]
}

# Stages that give a chain delay of need ps once trimmed, nearest to need
# untrimmed; 0 when need is within tolerance, "" when no count up to the
# limit fits
set ::stage_limit 48
proc stage_count {need delay tolerance} {
  if {abs($need) <= $tolerance} { return 0 }
  set best ""
  for {set count 1} {$count <= $::stage_limit} {incr count} {
    if {$need < 0.82 * $count * $delay || $need > 1.2 * $count * $delay} continue
    if {$best eq "" || abs($need - $count * $delay) < abs($need - $best * $delay)} { set best $count }
  }
  return $best
}

# Brings each chain within tolerance of its target at the slow corner.
# measure returns {chain ps}, and the chains hold no stage on entry. The
# counts are planned from the delay a stage is seen to add; then one stage
# per chain off target takes, in turn, whichever size lands it nearest.
proc balance {measure targets tolerance} {
  set base [{*}$measure]
  set arrivals $base
  set delay $::stage_delay
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    dict for {chain target} $targets {
      set count [stage_count [expr {$target - [dict get $base $chain]}] $delay $tolerance]
      if {$count eq ""} {
        if {$pass == 0} {
          error [format "cts_finish: no count of up to %d delay stages brings %s from %.1f to %.1f ps" \
            $::stage_limit $chain [dict get $base $chain] $target]
        }
        continue
      }
      while {[llength $::chain_stages($chain)] < $count} {
        add_stage $chain
        set changed 1
      }
      while {[llength $::chain_stages($chain)] > $count} {
        drop_stage $chain
        set changed 1
      }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
    set arrivals [{*}$measure]

    set added 0.0
    set stages 0
    dict for {chain time} $arrivals {
      if {![llength $::chain_stages($chain)]} continue
      set added [expr {$added + $time - [dict get $base $chain]}]
      incr stages [llength $::chain_stages($chain)]
    }
    if {$stages && $added > 0} { set delay [expr {$added / $stages}] }
  }

  for {set round 0} {1} {incr round} {
    set trial_stages {}
    set settled 1
    dict for {chain target} $targets {
      if {abs($target - [dict get $arrivals $chain]) <= $tolerance} continue
      set settled 0
      set stages $::chain_stages($chain)
      if {[llength $stages]} { dict set trial_stages $chain [lindex $stages [expr {$round % [llength $stages]}]] }
    }
    if {$settled} { return $arrivals }
    if {$round == 30 || ![dict size $trial_stages]} {
      set report {}
      dict for {chain target} $targets { lappend report "$chain [format %.1f [expr {[dict get $arrivals $chain] - $target}]]" }
      error "cts_finish: delay chains off target after $round trims: [join $report {, }] ps"
    }

    set best {}
    foreach master $::trim_masters {
      dict for {chain stage} $trial_stages { $stage swapMaster $master }
      estimate_parasitics -placement
      set trial [{*}$measure]
      dict for {chain stage} $trial_stages {
        set off [expr {abs([dict get $targets $chain] - [dict get $trial $chain])}]
        if {![dict exists $best $chain] || $off < [lindex [dict get $best $chain] 0]} {
          dict set best $chain [list $off $master]
        }
      }
    }
    dict for {chain stage} $trial_stages { $stage swapMaster [lindex [dict get $best $chain] 1] }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [{*}$measure]
  }
}

# Stage count and sizes of a chain
proc chain_makeup {chain} {
  set sizes {}
  foreach stage $::chain_stages($chain) {
    dict incr sizes [regsub {_ASAP7_75t_L$} [[$stage getMaster] getName] {}]
  }
  set parts {}
  dict for {size count} $sizes { lappend parts "$count $size" }
  return [format "%2d stages%s" [llength $::chain_stages($chain)] [expr {[llength $parts] ? " ([join $parts {, }])" : ""}]]
}

# ===========================================================================
# Partition clock pins to one arrival
# ===========================================================================
# The pin of P0 (P7), behind three lanes, is the latest. The others are held
# back to it. Where a chain would need less than a stage or fall between the
# spans of two counts, every pin is aimed that much later, which then gives
# P0 and P7 chains of their own.
proc partition_chain_arrivals {} {
  set arrivals [dict get [partition_clock_arrivals] slow]
  set found {}
  dict for {partition chain} $::partition_chains {
    dict set found $chain [dict get $arrivals $partition]
  }
  return $found
}

set pin_tolerance 6.0
set unbalanced [partition_chain_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $unbalanced]]
for {set later 0} {$later <= 100} {incr later} {
  set fits 1
  dict for {chain time} $unbalanced {
    if {[stage_count [expr {$latest + $later - $time}] $::stage_delay $pin_tolerance] eq ""} { set fits 0 }
  }
  if {$fits} break
}
if {!$fits} { error "cts_finish: no common arrival within 100 ps of the latest partition pin suits the delay chains" }

set pin_targets {}
foreach chain [dict values $::partition_chains] {
  dict set pin_targets $chain [expr {$latest + $later}]
}
set pin_arrivals [balance partition_chain_arrivals $pin_targets $pin_tolerance]
set pin_times [dict values $pin_arrivals]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
puts [format "Partition clock pins: %.1f to %.1f ps at the slow corner, spread %.1f ps, aimed %.1f ps after the latest unbalanced pin" \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
  [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}] $later]
dict for {partition chain} $::partition_chains {
  puts [format "Partition clock chain %-14s %s" $chain [chain_makeup $chain]]
}

# ===========================================================================
# Register tree behind the partitions' trees
# ===========================================================================
# The partitions' registers sit TOP_PART_LATENCY (slow corner) behind the
# common pin arrival. The top's registers are held back by a chain ahead of
# their tree until their mean matches, so that link hops and slice paths
# see the same clock at both ends.
proc register_arrival {} {
  set means [lindex [::clock_arrival::measure core_clk] 2]
  return [dict create core_clk [expr {1e12 * [dict get $means slow]}]]
}

set partition_registers [expr {$pin_mean + $::env(TOP_PART_LATENCY)}]
balance register_arrival [dict create core_clk $partition_registers] 10.0
puts "Register tree chain: [chain_makeup core_clk]"

# ===========================================================================
# Clock offsets
# ===========================================================================
# The views give the partition latency at the slow corner only. At the fast
# corner it is scaled by the ratio of the views' clock tree paths, and with
# both corners loaded the arrivals can mix them, so the fast offsets are
# estimates.
proc clock_tree_path {corner} {
  set key [string toupper $corner]_LIB_FILES
  set path [lsearch -inline -glob $::env($key) *l2pc_part_$corner.lib]
  if {$path eq ""} { error "cts_finish: no l2pc_part_$corner.lib in $key" }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {pin\("core_clk"\) \{(.*?)\n    \}} $text -> body]} { error "cts_finish: no pin core_clk in $path" }
  set total 0.0
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $body -> value]} {
      error "cts_finish: no ${kind}_clock_tree_path on core_clk in $path"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

set slow_latency $::env(TOP_PART_LATENCY)
set fast_latency [expr {$slow_latency * [clock_tree_path fast] / [clock_tree_path slow]}]
puts [format "Partition registers behind the pin: %.1f ps slow, %.1f ps fast (scaled)" $slow_latency $fast_latency]

set pins [partition_clock_arrivals]
set top_means [lindex [::clock_arrival::measure core_clk] 2]
set slow_top [expr {1e12 * [dict get $top_means slow]}]
set fast_top [expr {1e12 * [dict get $top_means fast]}]
foreach partition [dict keys $::partition_chains] {
  set slow_pin [dict get $pins slow $partition]
  set fast_pin [dict get $pins fast $partition]
  puts [format "Partition clock %s  pin %6.1f slow %6.1f fast  top registers %6.1f slow %6.1f fast  offset %6.1f slow %6.1f fast ps" \
    $partition $slow_pin $fast_pin $slow_top $fast_top \
    [expr {$slow_pin + $slow_latency - $slow_top}] [expr {$fast_pin + $fast_latency - $fast_top}]]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Port budgets against the built tree, then repair
# ===========================================================================
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/../common/scan_enable.tcl

top_clock_summary cts
report_clock_skew -setup
report_clock_skew -hold
stage_summary tree

repair_timing_helper

# ===========================================================================
# Shift-mode hold
# ===========================================================================
# func.sdc holds scan_en at 0, so the chains are repaired against shift.sdc
# and the functional timing is repaired again afterwards.
source $::env(TOP_FLOW_DIR)/shift.sdc
estimate_parasitics -placement
stage_summary shift
repair_timing_helper -hold

source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_summary cts
