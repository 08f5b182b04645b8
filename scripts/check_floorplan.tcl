# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ---------------------------------------------------------------------------
# Run in openroad with CHECK_ODB (the placed database) and CHECK_CONFIG (the
# partition's config.mk). Exits 1 on any miss, and on any error.

# ===========================================================================
# Targets
# ===========================================================================
set target_utilization  53.0
set utilization_band    {48.0 58.0}
set strip_height        99.4
set height_tolerance    0.5
set macro_count         8
set channel_width       5.0
set keep_out            1.0
set flush_tolerance     0.06
set centre_tolerance    1.0
set scan_chains         4
set top_layer           M6
set side_layers         {M4 M6}
set north_layer         M5

set north_patterns {slc_*}
set east_patterns  {dn_* up_* core_clk core_rst scan_en test_mode scan_in* scan_out* thru_dn_in* thru_up_out* thru_clk_in*}
set west_patterns  {thru_dn_out* thru_up_in* thru_clk_out*}
set down_fields {
  dn_req_valid dn_req_line dn_req_op dn_req_id dn_req_ticket dn_snp_valid dn_snp_line dn_snp_type
  dn_snp_port dn_ctl_valid dn_ctl_cmd dn_ctl_data dn_gate_req dn_gate_ack core_rst scan_en test_mode scan_in
}
set up_fields {
  up_req_credit up_snp_credit up_retire_valid up_retire_ticket up_snp_resp_valid up_snp_resp_port
  up_snp_resp up_ready up_walk_busy up_bist_busy up_bist_fail up_ecc_corrected up_ecc_uncorrectable scan_out
}

# ===========================================================================
# Results
# ===========================================================================
set ::misses 0
proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::misses
  }
}

proc check_all {} {
  uplevel #0 {
    foreach variable {CHECK_ODB CHECK_CONFIG} {
      if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        error "$variable must name an existing file"
      }
    }
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]

    # =======================================================================
    # Outline and utilization
    # =======================================================================
    set die_w  [expr {[$die dx] / $dbu}]
    set die_h  [expr {[$die dy] / $dbu}]
    set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    set cell_area  0.0
    set macro_area 0.0
    set macros {}
    set cells  {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
      } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
      }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    result [expr {abs($die_h - $strip_height) <= $height_tolerance}] outline \
      [format "die %.3f x %.3f um, strip height %.1f" $die_w $die_h $strip_height]
    result [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] utilization \
      [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%, band %s" \
        $utilization $cell_area $macro_area $core_area $target_utilization $utilization_band]

    # =======================================================================
    # Macros
    # =======================================================================
    set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    result [expr {[llength $macros] == $macro_count}] macro_count "[llength $macros] of $macro_count"

    set row_ok 1
    set notes {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set row_ok 0; lappend notes "[$inst getName] not fixed" }
      if {abs([$box yMin] - [$core yMin]) / $dbu > $flush_tolerance} { set row_ok 0; lappend notes "[$inst getName] not on the south core edge" }
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set row_ok 0; lappend notes "[$inst getName] outside the core"
      }
    }
    if {[llength $macros] && abs([[[lindex $macros 0] getBBox] xMin] - [$core xMin]) / $dbu > $flush_tolerance} {
      set row_ok 0; lappend notes "row does not start at the outer (west) core edge"
    }
    result $row_ok macro_row [expr {$row_ok ? "one row, flush south and west" : [join $notes "; "]}]

    # Pins of a macro: which side of its box they lie on
    proc pin_side {inst dbu} {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set west 0
      set east 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2.0 < $centre} { incr west } else { incr east }
      }
      expr {$west && !$east ? "west" : ($east && !$west ? "east" : "both")}
    }

    set pair_ok 1
    set channels {}
    set notes {}
    foreach {left right} $macros {
      if {$right eq ""} { set pair_ok 0; lappend notes "[$left getName] has no partner"; break }
      set gap [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
      lappend channels [format %.2f $gap]
      if {[pin_side $left $dbu] ne "east" || [pin_side $right $dbu] ne "west"} {
        set pair_ok 0; lappend notes "[$left getName] and [$right getName] pins do not face each other"
      }
      if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        set pair_ok 0; lappend notes "[$left getName] [$left getOrient], [$right getName] [$right getOrient]"
      }
      if {$gap < $channel_width} { set pair_ok 0; lappend notes "channel of [format %.2f $gap] um" }
    }
    result $pair_ok macro_pairs [expr {$pair_ok ? "mirrored pairs facing channels of $channels um" : [join $notes "; "]}]

    # =======================================================================
    # Keep-outs and channels
    # =======================================================================
    set blocked {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
    }
    set keep_dbu [expr {round($keep_out * $dbu)}]
    set intruders {}
    set channel_ok 1
    foreach {left right} $macros {
      if {$right eq ""} break
      set x1 [[$left getBBox] xMax]
      set x2 [[$right getBBox] xMin]
      set y1 [[$left getBBox] yMin]
      set y2 [[$left getBBox] yMax]
      set covered 0
      foreach box $blocked {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} { set covered 1 }
      }
      if {!$covered} { set channel_ok 0 }
    }
    foreach inst $cells {
      set box [$inst getBBox]
      foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $keep_dbu && [$box xMin] < [$zone xMax] + $keep_dbu
            && [$box yMax] > [$zone yMin] - $keep_dbu && [$box yMin] < [$zone yMax] + $keep_dbu} {
          lappend intruders [$inst getName]
          break
        }
      }
      foreach {left right} $macros {
        if {$right eq ""} break
        if {[$box xMax] > [[$left getBBox] xMax] && [$box xMin] < [[$right getBBox] xMin]
            && [$box yMin] < [[$left getBBox] yMax]} {
          lappend intruders [$inst getName]
        }
      }
    }
    result [expr {![llength $intruders]}] macro_keep_out \
      [expr {[llength $intruders] ? "[llength $intruders] cells within $keep_out um of a macro or in a channel, e.g. [lrange $intruders 0 2]" : "no cell within $keep_out um of a macro or in a channel"}]
    result $channel_ok channel_blockage [expr {$channel_ok ? "every pin channel has a placement blockage" : "a pin channel has no placement blockage"}]

    # =======================================================================
    # Pins
    # =======================================================================
    set pins {}
    set unplaced {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set shapes [$bterm getBPins]
      if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength $shapes]} { lappend unplaced [$bterm getName]; continue }
      set box [lindex [[lindex $shapes 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] >= [$die yMax]} { set side north } elseif {[$box yMin] <= [$die yMin]} { set side south } \
        elseif {[$box xMax] >= [$die xMax]} { set side east } elseif {[$box xMin] <= [$die xMin]} { set side west } \
        else { set side inside }
      dict set pins [$bterm getName] [list $side $layer $cx $cy $box]
    }
    result [expr {![llength $unplaced]}] pins_placed "[dict size $pins] placed, [llength $unplaced] not [lrange $unplaced 0 4]"

    proc matches {name patterns} {
      foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
      return 0
    }
    set wrong {}
    set layers_used {east {} west {}}
    set north_x {}
    set south 0
    dict for {name info} $pins {
      lassign $info side layer cx cy
      if {$side eq "south"} { incr south }
      if {[matches $name $north_patterns]} {
        set expected north
        set allowed [list $north_layer]
        lappend north_x $cx
      } elseif {[matches $name $west_patterns]} {
        set expected west
        set allowed $side_layers
      } elseif {[matches $name $east_patterns]} {
        set expected east
        set allowed $side_layers
      } else {
        set expected unknown
      }
      if {$side ne $expected || $layer ni $allowed} { lappend wrong "$name ($side $layer)" }
      if {$side in {east west}} { dict lappend layers_used $side $layer }
    }
    result [expr {![llength $wrong]}] pin_sides \
      [expr {[llength $wrong] ? "[llength $wrong] pins off their side or layer, e.g. [lrange $wrong 0 3]" : "slice pins north on $north_layer, link and lane pins east and west on $side_layers"}]
    result [expr {!$south}] pin_south "$south pins on the south edge"
    set split_ok 1
    foreach side {east west} {
      foreach layer $side_layers {
        if {$layer ni [dict get $layers_used $side]} { set split_ok 0 }
      }
    }
    result $split_ok pin_layer_split [expr {$split_ok ? "both edges use $side_layers" : "an edge does not use all of $side_layers"}]
    if {[llength $north_x]} {
      set mean [expr {[tcl::mathop::+ {*}$north_x] / double([llength $north_x]) / $dbu}]
      set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
      result [expr {abs($mean - $centre) <= $centre_tolerance}] pin_north_centred \
        [format "slice pins centred at %.2f um, edge centre %.2f um" $mean $centre]
    } else {
      result 0 pin_north_centred "no slice pins"
    }

    # Lane heights: outer lane i at the height and layer of inner lane i
    proc bits {pins base} {
      if {[dict exists $pins $base]} { return [list $base] }
      set found {}
      dict for {name info} $pins {
        if {[regexp "^$base\\\[(\\d+)\\\]\$" $name -> index]} { lappend found [list $index $name] }
      }
      set names {}
      foreach entry [lsort -integer -index 0 $found] { lappend names [lindex $entry 1] }
      return $names
    }
    set own {}
    foreach field [concat $down_fields $up_fields] { lappend own {*}[bits $pins $field] }
    set down_width 0
    foreach field $down_fields { incr down_width [llength [bits $pins $field]] }
    set up_width [expr {[llength $own] - $down_width}]
    set lanes [expr {$down_width ? [llength [bits $pins thru_dn_out]] / $down_width : 0}]
    set inner [list $own]
    set outer {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend inner [concat [lrange [bits $pins thru_dn_in] [expr {$lane * $down_width}] [expr {($lane + 1) * $down_width - 1}]] \
                            [lrange [bits $pins thru_up_out] [expr {$lane * $up_width}] [expr {($lane + 1) * $up_width - 1}]]]
      lappend outer [concat [lrange [bits $pins thru_dn_out] [expr {$lane * $down_width}] [expr {($lane + 1) * $down_width - 1}]] \
                            [lrange [bits $pins thru_up_in] [expr {$lane * $up_width}] [expr {($lane + 1) * $up_width - 1}]]]
    }
    set misaligned {}
    set compared 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
      foreach a [lindex $inner $lane] b [lindex $outer $lane] {
        if {$a eq "" || $b eq "" || ![dict exists $pins $a] || ![dict exists $pins $b]} { lappend misaligned "$a/$b"; continue }
        lassign [dict get $pins $a] - layer_a - y_a
        lassign [dict get $pins $b] - layer_b - y_b
        if {$layer_a ne $layer_b || $y_a != $y_b} { lappend misaligned "$a/$b" }
        incr compared
      }
    }
    # Each clock lane steps one slot outward: lane k leaves at the height at
    # which lane k-1 (or core_clk for lane 0) enters.
    set clock_pairs {}
    set previous core_clk
    foreach pin [bits $pins thru_clk_out] input [bits $pins thru_clk_in] {
      lappend clock_pairs $previous $pin
      set previous $input
    }
    if {![llength $clock_pairs]} { lappend misaligned "no thru_clk_out pins" }
    foreach {a b} $clock_pairs {
      if {![dict exists $pins $a] || ![dict exists $pins $b]} { lappend misaligned "$a/$b"; continue }
      if {[lindex [dict get $pins $a] 1] ne [lindex [dict get $pins $b] 1] || [lindex [dict get $pins $a] 3] != [lindex [dict get $pins $b] 3]} {
        lappend misaligned "$a/$b"
      }
      incr compared
    }
    result [expr {$lanes > 0 && ![llength $misaligned]}] lane_heights \
      [expr {[llength $misaligned] ? "[llength $misaligned] outer pins off their inner counterpart, e.g. [lrange $misaligned 0 3]" : "$compared outer pins at the height and layer of their inner counterpart ($lanes lanes)"}]

    # Pins clear of supply wires on their layer
    set clashes {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set layer [[$wire getTechLayer] getName]
          set gap [[$wire getTechLayer] getSpacing]
          dict for {name info} $pins {
            lassign $info - pin_layer - - box
            if {$pin_layer ne $layer} continue
            if {[$box xMax] + $gap > [$wire xMin] && [$box xMin] - $gap < [$wire xMax]
                && [$box yMax] + $gap > [$wire yMin] && [$box yMin] - $gap < [$wire yMax]} {
              lappend clashes $name
            }
          }
        }
      }
    }
    result [expr {![llength $clashes]}] pins_clear_of_supply \
      [expr {[llength $clashes] ? "[llength $clashes] pins touch a supply wire, e.g. [lrange $clashes 0 3]" : "no pin within spacing of a supply wire"}]

    # =======================================================================
    # Scan chains
    # =======================================================================
    proc single_input {inst} {
      set inputs {}
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { incr outputs }
      }
      expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}
    }
    # Source of a net through buffers and inverters: a flop, a port or another cell
    proc source_of {net {through_gates 0}} {
      for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list none ""] }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $inst] }
        if {$through_gates && [string match ICG* $master]} { set net [[$inst findITerm CLK] getNet]; continue }
        set input [single_input $inst]
        if {$input eq ""} { return [list cell $inst] }
        set net [$input getNet]
      }
      return [list none ""]
    }

    set flops {}
    set plain 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} { lappend flops $inst }
      if {[string match DFF* $master]} { incr plain }
    }
    set next {}
    set bad {}
    set enable_bad 0
    foreach flop $flops {
      lassign [source_of [[$flop findITerm SI] getNet]] kind from
      if {$kind eq "flop"} {
        set key [$from getName]
      } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $from]} {
        set key $from
      } else {
        lappend bad [$flop getName]
        continue
      }
      if {[dict exists $next $key]} { lappend bad "$key forks" }
      dict set next $key $flop
      lassign [source_of [[$flop findITerm SE] getNet]] kind from
      if {$kind ne "port" || $from ne "scan_en"} { incr enable_bad }
    }
    set tails {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      if {$bterm eq "NULL"} { lappend bad "no scan_out\[$chain\]"; continue }
      lassign [source_of [$bterm getNet]] kind from
      if {$kind ne "flop"} { lappend bad "scan_out\[$chain\] not driven by a scan flop"; continue }
      dict set tails [$from getName] $chain
    }
    set lengths {}
    set seen 0
    set mixed {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set key "scan_in\[$chain\]"
      set length 0
      set roots {}
      set ended 0
      while {[dict exists $next $key] && $length <= [llength $flops]} {
        set flop [dict get $next $key]
        incr length
        lassign [source_of [[$flop findITerm CLK] getNet] 1] kind root
        if {$root ni $roots} { lappend roots $root }
        set key [$flop getName]
        if {[dict exists $tails $key]} {
          set ended [expr {[dict get $tails $key] == $chain}]
          break
        }
      }
      if {!$ended} { lappend bad "chain $chain does not end at scan_out\[$chain\]" }
      if {[llength $roots] != 1 || [lindex $roots 0] eq ""} { lappend mixed "chain $chain clocked by {$roots}" }
      lappend lengths $length
      incr seen $length
    }
    set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
    result [expr {![llength $bad] && $seen == [llength $flops] && !$plain && $balanced}] scan_chains \
      "[llength $flops] scan flops, $plain plain flops, chains of $lengths[expr {[llength $bad] ? ", [llength $bad] faults, e.g. [lrange $bad 0 2]" : ""}]"
    result [expr {![llength $mixed]}] scan_clocks [expr {[llength $mixed] ? [join $mixed "; "] : "each chain on one clock root"}]
    result [expr {!$enable_bad && [llength $flops]}] scan_enable "$enable_bad scan flops whose SE is not from scan_en"

    # =======================================================================
    # Routing layers
    # =======================================================================
    set handle [open $::env(CHECK_CONFIG)]
    set config [read $handle]
    close $handle
    set settings_ok [regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> max_layer]
    if {$settings_ok} {
      set settings_ok [expr {[$tech findLayer $max_layer] ne "NULL" && [[$tech findLayer $max_layer] getRoutingLevel] <= $top_level}]
    } else {
      set max_layer unset
    }
    result $settings_ok routing_setting "MAX_ROUTING_LAYER $max_layer, limit $top_layer"

    set high {}
    dict for {name info} $pins {
      if {[[$tech findLayer [lindex $info 1]] getRoutingLevel] > $top_level} { lappend high $name }
    }
    set supply_layers {}
    foreach net [$block getNets] {
      set special [expr {[$net getSigType] in {POWER GROUND}}]
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {![$wire isVia] && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
          if {![$wire isVia] && $special && [$layer getName] ni $supply_layers} { lappend supply_layers [$layer getName] }
        }
      }
      if {[$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
          if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
        }
      }
    }
    result [expr {![llength $high]}] routing_layers \
      [expr {[llength $high] ? "[llength [lsort -unique $high]] nets or pins above $top_layer" : "pins, supply and wires up to $top_layer (supply on [lsort $supply_layers])"}]

    set supply_pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
      }
    }
    set supply_pins [lsort -unique $supply_pins]
    result [expr {$supply_pins eq $top_layer}] supply_pins "supply pins on {$supply_pins}"

    # =======================================================================
    # Supply connections and macro legality
    # =======================================================================
    set unconnected {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
          lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    result [expr {![llength $unconnected]}] supply_connected \
      [expr {[llength $unconnected] ? "[llength $unconnected] supply pins off their net, e.g. [lrange $unconnected 0 2]" : "every supply pin on its net"}]

    set illegal {}
    set boxes {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$inst getName] not fixed" }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
      }
      foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          lappend illegal "[$inst getName] overlaps $other"
        }
      }
      lappend boxes [$inst getName] $box
    }
    # =======================================================================
    # Scan fields through the registered lane
    # =======================================================================
    # The last bits of every lane index carry scan_en, test_mode and scan data.
    # In the registered index they must pass as buffered wires, since a lane
    # register would itself shift in the chain and break the outer partitions'.
    set lane_faults {}
    set lane_traced 0
    foreach {direction scan_bits} [list dn [llength [get_ports {scan_en test_mode scan_in*}]] up [llength [get_ports scan_out*]]] {
      set width [expr {[llength [get_ports thru_${direction}_in*]] / 3}]
      for {set bit [expr {2 * $width - $scan_bits}]} {$bit < 2 * $width} {incr bit} {
        set net [[$block findBTerm "thru_${direction}_in\[$bit\]"] getNet]
        set target "thru_${direction}_out\[$bit\]"
        set reached 0
        for {set step 0} {$step < 64 && $net ne "NULL" && !$reached} {incr step} {
          set next "NULL"
          foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} { set reached 1 }
          }
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]] || [string match {HB*} [$master getName]]} {
              foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { set next [$output getNet] }
              }
            } elseif {!$reached} {
              lappend lane_faults "$target through [[$iterm getInst] getName] ([$master getName])"
            }
          }
          set net $next
        }
        if {!$reached} { lappend lane_faults "$target not reached" }
        incr lane_traced
      }
    }
    result [expr {$lane_traced > 0 && ![llength $lane_faults]}] scan_lanes \
      [expr {[llength $lane_faults] ? "[llength $lane_faults] faults, e.g. [lrange $lane_faults 0 1]" : "$lane_traced scan bits of the registered lane pass as buffered wires"}]

    result [expr {![llength $illegal]}] macro_legal \
      [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $macros] macros fixed inside the core, none overlapping"}]
  }
}

if {[catch check_all message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}
if {$::misses} {
  puts "check_floorplan: $::misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
