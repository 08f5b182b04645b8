# ---------------------------------------------------------------------------
# place.tcl : slice feed-throughs, lane tie-offs, top logic region
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Top region
# The top's own logic lives between P3's inner edge and P4's. Any wire from
# there to a farther partition would have to cross a partition, which no
# top layer can do east to west.
set inner_west [[[$block findInst u_part3] getBBox] xMax]
set inner_east [[[$block findInst u_part4] getBBox] xMin]

# Slice feed-throughs
# Each slcN_* port wires straight to partition N's pin below it. A port
# buffer would need a row above the partition, and there is none, so the
# nets are kept as they are.
set slice_nets {}
foreach bterm [$block getBTerms] {
  if {[string match slc* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
    lappend slice_nets [$bterm getNet]
  }
}

# Partition-to-partition nets
# Data and clock lanes hop straight across a channel, with no row on
# their way that a repair buffer could use.
set hops 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set between 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between 0
      break
    }
  }
  if {$between} {
    $net setDoNotTouch 1
    incr hops
  }
}

# Channel rows and what already stands in them (taps, end caps)
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $inner_west || [$box xMin] >= $inner_east} {
    lappend channel_rows $row
  }
}
set ::taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $inner_west && [$box xMin] < $inner_east} continue
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# End of what blocks [x, x + width) in a row, or "" when it is free
proc clash_end {row x width} {
  upvar #0 taken taken
  set y [[$row getBBox] yMin]
  if {![dict exists $taken $y]} {
    return ""
  }
  foreach span [dict get $taken $y] {
    lassign $span lx ux
    if {$x < $ux && $x + $width > $lx} {
      return $ux
    }
  }
  return ""
}

# First free stretch of width in a row, or "" when it is full
proc free_slot {row width} {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  while {$x + $width <= [$box xMax]} {
    set clash [clash_end $row $x $width]
    if {$clash eq ""} {
      return $x
    }
    set x [expr {[$box xMin] + (($clash - [$box xMin] + $site - 1) / $site) * $site}]
  }
  return ""
}

# Tie-offs
# A tie whose loads are all lane pins of a farther partition moves to the
# channel row nearest its load and is fixed there.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set loads [$output getITerms]
  set far 1
  set load_x 0
  set load_y 0
  set count 0
  foreach iterm $loads {
    if {[$iterm getInst] eq $inst} continue
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set far 0
      break
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $inner_west && $x < $inner_east} {
      set far 0
      break
    }
    incr load_x $x
    incr load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$far || $count == 0} continue
  set load_x [expr {$load_x / $count}]
  set load_y [expr {$load_y / $count}]

  set candidates {}
  foreach row $channel_rows {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $load_x, $load_x - [$box xMax]))}]
    if {$dx > 2 * $dbu} continue
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $load_y)}] $row]
  }
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set x [free_slot $row $width]
    if {$x eq ""} continue
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    set placed 1
    incr moved
    break
  }
  if {!$placed} {
    error "place: no channel row near [$inst getName] for its lane pins"
  }
}

# Channel rows closed to everything else
set blocked 0
foreach row $channel_rows {
  set box [$row getBBox]
  set width [[$row getSite] getWidth]
  while {[set x [free_slot $row $width]] ne ""} {
    set end $x
    while {$end + $width <= [$box xMax] && [clash_end $row $end $width] eq ""} {
      set end [expr {$end + $width}]
    }
    odb::dbBlockage_create $block $x [$box yMin] $end [$box yMax]
    dict lappend ::taken [$box yMin] [list $x $end]
    incr blocked
  }
}
puts [format "place: %d slice nets and %d partition hops kept, %d lane tie-offs fixed in the channels, %d channel stretches blocked, top logic from %.3f to %.3f um" \
  [llength $slice_nets] $hops $moved $blocked [expr {$inner_west / double($dbu)}] [expr {$inner_east / double($dbu)}]]
