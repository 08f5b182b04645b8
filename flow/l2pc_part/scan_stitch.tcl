# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ---------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set chains $::env(PART_SCAN_CHAINS)

# Flops in a serpentine over bands of 15 rows, so that each chain stays local
set band [expr {15 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box  [$inst getBBox]
  set row  [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set total [llength $ordered]
if {$total < $chains} { error "scan_stitch: $total scan flops for $chains chains" }

# Tail buffers in the flops' own flavour
regexp {_ASAP7_75t_(\w+)$} [[[lindex $ordered 0 2] getMaster] getName] -> flavour
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set segment [lrange $ordered $first $last]

  # Head
  set head [$block findBTerm "scan_in\[$chain\]"]
  set net  [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $head connect $net
  }

  # Flop to flop, QN into SI
  foreach entry $segment {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $net
    }
  }

  # Tail: the port's driver (a tie, or the port buffer in front of it) now takes the last flop
  set tail_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver "NULL"
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tail_net
    set location [[lindex $segment end 2] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
  }
  puts "Scan chain $chain: [llength $segment] flops"
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
}

# ===========================================================================
# Feed-through buffers
# ===========================================================================
source $::env(PART_FLOW_DIR)/feed_buffers.tcl

# ===========================================================================
# Buffers beside registers that drive far loads
# ===========================================================================
source $::env(PART_FLOW_DIR)/drive_buffers.tcl

# ===========================================================================
# Clock lane buffers back to the legalizer
# ===========================================================================
# Fixed through global placement, they get the detailed placer's one-site
# padding only as cells that it may move; they move a site or two at most.
set lane_buffers 0
foreach inst [$block getInsts] {
  if {[string match u_clk_lane*.u_buf [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr lane_buffers
  }
}
if {$lane_buffers != 6} { error "scan_stitch: found $lane_buffers clock lane buffers, expected 6" }
