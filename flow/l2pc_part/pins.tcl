# ---------------------------------------------------------------------------
# pins.tcl : slice pins north, link and lane pins east and west
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set die   [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core   [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

# Ports by base name, bits in index order
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend ports $base [list $index $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
proc port_bits {ports base} {
  if {![dict exists $ports $base]} { error "pins: no port $base" }
  set bits {}
  foreach entry [lsort -integer -index 0 [dict get $ports $base]] { lappend bits [lindex $entry 1] }
  return $bits
}

# Own link fields in lane order
set down_fields {
  dn_req_valid dn_req_line dn_req_op dn_req_id dn_req_ticket dn_snp_valid dn_snp_line dn_snp_type
  dn_snp_port dn_ctl_valid dn_ctl_cmd dn_ctl_data dn_gate_req dn_gate_ack core_rst scan_en test_mode scan_in
}
set up_fields {
  up_req_credit up_snp_credit up_retire_valid up_retire_ticket up_snp_resp_valid up_snp_resp_port
  up_snp_resp up_ready up_walk_busy up_bist_busy up_bist_fail up_ecc_corrected up_ecc_uncorrectable scan_out
}
set own_down {}
foreach field $down_fields { lappend own_down {*}[port_bits $ports $field] }
set own_up {}
foreach field $up_fields { lappend own_up {*}[port_bits $ports $field] }
set down_width [llength $own_down]
set up_width   [llength $own_up]

# Lanes: inner lane 0 is the own link, inner lane i+1 and outer lane i are thru index i
set lane_count [expr {[llength [port_bits $ports thru_dn_in]] / $down_width}]
if {$lane_count * $down_width != [llength [port_bits $ports thru_dn_in]]
    || $lane_count * $up_width != [llength [port_bits $ports thru_up_in]]} {
  error "pins: pass-through lanes are not whole multiples of the own link"
}
set inner [list [concat $own_down $own_up]]
set outer {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set first_down [expr {$lane * $down_width}]
  set last_down  [expr {$first_down + $down_width - 1}]
  set first_up   [expr {$lane * $up_width}]
  set last_up    [expr {$first_up + $up_width - 1}]
  lappend inner [concat [lrange [port_bits $ports thru_dn_in] $first_down $last_down] \
                        [lrange [port_bits $ports thru_up_out] $first_up $last_up]]
  lappend outer [concat [lrange [port_bits $ports thru_dn_out] $first_down $last_down] \
                        [lrange [port_bits $ports thru_up_in] $first_up $last_up]]
}

# Track positions
proc tracks {block tech layer axis} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach value [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend found [expr {double($value) / $dbu}]
  }
  return [lsort -real -unique $found]
}

# Supply straps as bands to keep pins out of, for either reading of the offset
proc strap_bands {strap start clearance} {
  lassign $strap width spacing pitch offset
  set bands {}
  for {set k 0} {$k * $pitch < 200.0} {incr k} {
    set base [expr {$start + $offset + $k * $pitch}]
    lappend bands [list [expr {$base - $width / 2 - $clearance}] \
                        [expr {$base + 1.5 * $width + $spacing + $clearance}]]
  }
  return $bands
}
proc in_bands {value bands} {
  foreach band $bands {
    if {$value >= [lindex $band 0] && $value <= [lindex $band 1]} { return 1 }
  }
  return 0
}

set m6_bands [strap_bands $::env(PART_M6_STRAP) $core_ly 0.12]
set m5_bands [strap_bands $::env(PART_M5_STRAP) $core_lx 0.12]

# Side slots every 0.192 um: every 4th M4 track and every 3rd M6 track
proc side_slots {block tech low high m6_bands} {
  set slots {}
  set index 0
  foreach y [tracks $block $tech M4 y] {
    if {$index % 4 == 0 && $y >= $low && $y <= $high} { lappend slots [list $y M4] }
    incr index
  }
  set index 0
  foreach y [tracks $block $tech M6 y] {
    if {$index % 3 == 0 && $y >= $low && $y <= $high && ![in_bands $y $m6_bands]} { lappend slots [list $y M6] }
    incr index
  }
  return [lsort -real -decreasing -index 0 $slots]
}

# Macro band on the south edge, whose M4 blocks the outer edge below its top
set macro_top $core_ly
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_top [expr {max($macro_top, $core_ly + double([$master getHeight]) / $dbu)}]
  }
}
set shared_slots [side_slots $block $tech [expr {$macro_top + 1.0}] [expr {$die_uy - 0.3}] $m6_bands]
set inner_slots  [side_slots $block $tech [expr {$die_ly + 0.3}] [expr {$macro_top - 0.5}] $m6_bands]

# Four clock slots, each followed by a free M6 slot, take at most 16
set shared_needed [expr {$lane_count * ($down_width + $up_width) + 16}]
if {[llength $shared_slots] < $shared_needed} {
  error "pins: [llength $shared_slots] side slots above the macros for $shared_needed pins"
}
set spare [expr {[llength $shared_slots] - $shared_needed}]
set gap   [expr {$spare / ($lane_count + 1)}]

proc place_side {name x slot} {
  lassign $slot y layer
  if {$layer eq "M4"} { set size {0.240 0.024} } else { set size {0.240 0.032} }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Clock lanes step one slot outward like the data lanes: core_clk takes
# clock slot 0 on the inner edge, lane k's input slot k+1 on the inner edge
# and its output slot k on the outer edge, where the next partition outward
# has its core_clk (k = 0) or its lane k-1 input. Clock slots are on M6 with
# a free M6 slot between them.
set clock_count [llength [port_bits $ports thru_clk_in]]
if {$clock_count != [llength [port_bits $ports thru_clk_out]]} { error "pins: clock lane inputs and outputs differ in number" }

# Shared heights: lanes 0 and up from the north, the clocks after lane 0
set cursor [expr {$gap / 2}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach inner_pin [lindex $inner $lane] outer_pin [lindex $outer $lane] {
    set slot [lindex $shared_slots $cursor]
    place_side $inner_pin $die_ux $slot
    place_side $outer_pin $die_lx $slot
    incr cursor
  }
  incr cursor $gap
  if {$lane == 0} {
    set clock_slots {}
    while {[llength $clock_slots] <= $clock_count} {
      while {[lindex $shared_slots $cursor 1] ne "M6"} { incr cursor }
      lappend clock_slots [lindex $shared_slots $cursor]
      incr cursor
      while {[lindex $shared_slots $cursor 1] ne "M6"} { incr cursor }
      incr cursor
    }
    place_side core_clk $die_ux [lindex $clock_slots 0]
    for {set k 0} {$k < $clock_count} {incr k} {
      place_side "thru_clk_in\[$k\]"  $die_ux [lindex $clock_slots [expr {$k + 1}]]
      place_side "thru_clk_out\[$k\]" $die_lx [lindex $clock_slots $k]
    }
  }
}

# Innermost lane beside the macros, on the inner edge only
set cursor 0
foreach inner_pin [lindex $inner $lane_count] {
  place_side $inner_pin $die_ux [lindex $inner_slots $cursor]
  incr cursor
}

# Slice pins centred on the north edge on M5
set slice_pins {}
foreach group {slc_req_ slc_snp_ slc_wb_ slc_upd_} {
  foreach base [lsort -dictionary [dict keys $ports]] {
    if {[string match ${group}* $base]} { lappend slice_pins {*}[port_bits $ports $base] }
  }
}
set centre [expr {($die_lx + $die_ux) / 2}]
set candidates {}
set index 0
foreach x [tracks $block $tech M5 x] {
  if {$index % 4 == 0 && $x > $die_lx + 1.0 && $x < $die_ux - 1.0 && ![in_bands $x $m5_bands]} {
    lappend candidates [list [expr {abs($x - $centre)}] $x]
  }
  incr index
}
set chosen {}
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {[llength $slice_pins] - 1}]] {
  lappend chosen [lindex $candidate 1]
}
foreach name $slice_pins x [lsort -real $chosen] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -pin_size {0.024 0.240} -force_to_die_boundary
}

# Every port must have a place by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} { error "pins: no place for [lrange $unplaced 0 9]" }
puts "Pins: [llength $slice_pins] north, [expr {[llength [concat {*}$inner]] + 1 + $clock_count}] east, [expr {[llength [concat {*}$outer]] + $clock_count}] west"
