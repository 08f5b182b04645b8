# ---------------------------------------------------------------------------
# cts_finish.tcl : macro clocks on the tree, port budgets, repair
# ---------------------------------------------------------------------------
source $::env(PART_FLOW_DIR)/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]


# ===========================================================================
# Tag macros on the register tree
# ===========================================================================
# Source of a clock net through buffers and inverters: the port, or empty
# behind a clock gate
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Leaf buffers of the tree: buffers that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {!$flops} continue
  set box [$inst getBBox]
  lappend leaves [list $net [clock_root $net] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flops]
}

# Each macro on the nearest leaf of its own clock's ungated tree
dict for {name net_name} $::part_macro_clocks {
  set inst [$block findInst $name]
  set root [clock_root [$block findNet $net_name]]
  if {$root eq ""} { error "cts_finish: $name was clocked from $net_name, which no port drives ungated" }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} { error "cts_finish: no leaf of the $root tree for $name" }
  lassign $best net distance

  # A leaf buffer of its own beside the clock pin, on the chosen leaf's
  # parent net, so that the macro sits one buffer down like the registers.
  # Hung on the leaf net itself, a macro pin 50 um away slowed that leaf's
  # 24 registers to 71 ps of clock slew at typical (run part_route_s3).
  set leaf_buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  set macro_net [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation [expr {[[$inst getBBox] xMin] - 3 * $dbu - [[$buffer getMaster] getWidth]}] \
    [expr {min(max($y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock %-28s on %-32s from the parent of a leaf %.1f um away" $name [$buffer getName] [expr {double($distance) / $dbu}]]
}

# ===========================================================================
# Leaf buffers far from their registers
# ===========================================================================
# The builder left one leaf of a gated tree 58 um from its six registers
# (u_lookup.g_p2[3], 102 ps of clock slew at typical in run part_route_s3).
# A leaf buffer whose registers' centre lies over 20 um away moves there.
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  set registers 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} { set registers 0 }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$registers || !$count} continue
  set box [$inst getBBox]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance <= 20 * $dbu} continue
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "Leaf buffer %s moved %.1f um to its %d registers" [$inst getName] [expr {double($distance) / $dbu}] $count]
}

# ===========================================================================
# Clock lanes back on their inputs
# ===========================================================================
dict for {name net_name} $::part_lane_inputs {
  set entry [$block findInst $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "cts_finish: the net $net_name of $name is gone" }
  $entry setDoNotTouch 0
  [$entry findITerm A] connect $net
  $entry setDoNotTouch 1
}
puts "Clock lane entries on their inputs: [dict keys $::part_lane_inputs]"

detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Port budgets against the built tree, then repair
# ===========================================================================
set ::clock_tree_built 1
source $::env(PART_SDC)
estimate_parasitics -placement
source $::env(PART_FLOW_DIR)/../common/scan_enable.tcl

part_clock_summary cts
report_clock_skew -setup
report_clock_skew -hold
stage_summary tree

repair_timing_helper

# ===========================================================================
# Shift-mode hold
# ===========================================================================
# func.sdc holds scan_en at 0, so the chains are repaired against shift.sdc
# and the functional timing is repaired again afterwards.
source $::env(PART_FLOW_DIR)/shift.sdc
estimate_parasitics -placement
stage_summary shift
repair_timing_helper -hold

source $::env(PART_SDC)
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_summary cts
