# ---------------------------------------------------------------------------
# clock_keep.tcl : clock lane buffers kept and fixed beside their pins
# ---------------------------------------------------------------------------
# Timing-driven placement removes every buffer, and buffer_ports would add
# its own at the far edge. Marked dont_touch, the BUFx12f at each end of a
# clock lane stays. The entry buffer stands beside its lane's input on the
# inner edge and the exit buffer beside its output on the outer edge, both
# fixed before global placement, so that every lane, and every copy of the
# partition, has the same wire between the same two cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set rows  [$block getRows]
set row_h [[[lindex $rows 0] getSite] getHeight]
set site_w [[[lindex $rows 0] getSite] getWidth]

# Row and site nearest to (x, y) for a cell of the given width, inside the
# core, clear of the row ends by two sites and of the cells already placed
# there (taps, end caps), stepping away from the edge at which the pin is
proc lane_site {block x y width} {
  upvar core core row_h row_h site_w site_w rows rows
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set low  [expr {[$box xMin] + 2 * $site_w}]
  set high [expr {[$box xMax] - 2 * $site_w - $width}]
  set x [expr {min(max($x, $low), $high)}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_w) * $site_w}]
  set step [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? -$site_w : $site_w}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} { lappend taken [list [$ibox xMin] [$ibox xMax]] }
  }
  for {set tries 0} {$tries < 200} {incr tries} {
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] + $site_w && $x + $width + $site_w > [lindex $span 0]} { set clear 0; break }
    }
    if {$clear} { return [list $x [$box yMin] [$row getOrient]] }
    incr x $step
  }
  error "clock_keep: no free site near [expr {double($x) / [$block getDbUnitsPerMicron]}] in row [$row getName]"
}

set lanes 0
for {set k 0} {[set entry [$block findInst u_clk_lane${k}_entry.u_buf]] ne "NULL"} {incr k} {
  set exit [$block findInst u_clk_lane${k}_exit.u_buf]
  if {$exit eq "NULL"} { error "clock_keep: lane $k has an entry buffer but no exit buffer" }
  set input  [$block findBTerm "thru_clk_in\[$k\]"]
  set output [$block findBTerm "thru_clk_out\[$k\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "clock_keep: no ports of clock lane $k" }
  # Synthesis leaves a BUFx2 between the exit buffer and the output bit;
  # the exit buffer drives the port itself.
  set port_net [$output getNet]
  set exit_net [[$exit findITerm Y] getNet]
  if {$port_net ne $exit_net} {
    set drivers {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || [llength [$port_net getITerms]] != 1} {
      error "clock_keep: thru_clk_out\[$k\] has other pins than one driver"
    }
    set extra [lindex $drivers 0]
    if {![string match BUF* [[$extra getMaster] getName]] || [[$extra findITerm A] getNet] ne $exit_net
        || [llength [$exit_net getITerms]] != 2} {
      error "clock_keep: thru_clk_out\[$k\] is driven by [$extra getName], not through a plain buffer from the exit buffer"
    }
    puts "Clock lane $k: synthesis buffer [$extra getName] removed"
    odb::dbInst_destroy $extra
    $output disconnect
    set name [$port_net getName]
    odb::dbNet_destroy $port_net
    $exit_net rename $name
    $output connect $exit_net
  }
  if {[[$entry findITerm A] getNet] ne [$input getNet] || [[$exit findITerm Y] getNet] ne [$output getNet]} {
    error "clock_keep: the buffers of clock lane $k do not meet its ports"
  }
  foreach {inst bterm} [list $entry $input $exit $output] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_h / 2}]
    set width [[$inst getMaster] getWidth]
    lassign [lane_site $block [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}] $y $width] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  [[$entry findITerm Y] getNet] setSigType CLOCK
  foreach bterm [list $input $output] { [$bterm getNet] setSigType CLOCK }
  incr lanes
}
if {$lanes != 3} { error "clock_keep: found $lanes clock lanes, expected 3" }
puts "Clock lanes: $lanes, buffers fixed beside their pins"
