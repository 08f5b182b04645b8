# ---------------------------------------------------------------------------
# route_eco.tcl : slew, capacitance and setup repair on the routed database
# ---------------------------------------------------------------------------
# Runs after the threshold swaps of eco.tcl, in a session of its own, on
# 5_route.odb and the extracted parasitics of the routed wires (5_eco.spef,
# written by eco.tcl's select phase; the swaps change no wire).
#   1. repair_design against the SDC's slew and capacitance limits, with a
#      margin, where the extracted wires break them (feed-through wires,
#      long logic nets that the global-route estimate had within the limit);
#   2. repair_timing for setup, then for hold, on the extracted delays;
#   3. the new and changed cells legalised with every other cell locked;
#   4. the nets whose pins were added, moved or changed in shape lose their
#      wires and are routed globally again from the stage's guides;
#   5. ECO_DRT_MODE=full (below): every signal wire is removed and the
#      detailed router routes the whole block from the global routes;
#      incremental: it routes the nets of step 4 among the unchanged wires,
#      which it takes as FIXED (wire_type.tcl) unless they lie on a changed
#      cell, and with violations left, 5_route_eco_drt.odb and the pass
#      file 5_route_eco_pass.txt are written, and the next pass runs in a
#      session of its own (ECO_RESUME=1, below);
#   6. the kept wires written ROUTED again, fill cells again, supplies
#      connected, 5_route.odb written.
# A threshold swap keeps the footprint and pins, so its nets keep their wires
# unless the cell moved. ECO_DRY_RUN=1 stops after the repairs and writes
# nothing, to judge them.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] wire_type.tcl]

# Boxes kept by layer in columns of 2 um, so that each box of a wire is
# tested only against the boxes of its own layer and columns. route_eco_bin
# adds a box (database units) on the named layers; route_eco_touches tells
# whether any box of a wire meets one of them.
proc route_eco_bin {bins_name layers box} {
  upvar 1 $bins_name bins
  set column [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign $box x1 y1 x2 y2
  foreach layer $layers {
    for {set c [expr {$x1 / $column}]} {$c <= $x2 / $column} {incr c} {
      dict lappend bins [list $layer $c] $box
    }
  }
}
proc route_eco_touches {wire bins} {
  set column [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  dict for {layer boxes} [wire_layer_boxes $wire] {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set c [expr {$x1 / $column}]} {$c <= $x2 / $column} {incr c} {
        if {![dict exists $bins [list $layer $c]]} continue
        foreach other [dict get $bins [list $layer $c]] {
          lassign $other ox1 oy1 ox2 oy2
          if {$x1 <= $ox2 && $x2 >= $ox1 && $y1 <= $oy2 && $y2 >= $oy1} { return 1 }
        }
      }
    }
  }
  return 0
}

set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set arguments [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
# ECO_DRT_MODE chooses how the detailed router takes the repairs:
#   incremental (unless set): the nets of the new and changed cells are
#     routed among the kept wires, which are written FIXED. Among them the
#     router can stay at a few violations through its later iterations
#     without clearing them. It stops after ECO_DRT_END_ITERATION
#     iterations (20 unless set); with violations left, the database is
#     written and the next pass, in a new session, routes their nets again,
#     up to ECO_DRT_PASSES passes (3 unless set).
#   full: every signal wire is removed and the whole block is routed again
#     from the global routes, the kept nets' and the new ones', with the
#     flow's own DETAILED_ROUTE_END_ITERATION, as the route stage routed it
#     (the kit's technology has no antenna rules, so that stage's antenna
#     repair is not repeated); violations left are an error. In
#     incremental mode each of the router's iterations cost about as much
#     as one of the full route, and the passes went from 4 to 3 to 2
#     violations without reaching zero (run part_eco_fixed2), while the full
#     route has ended at zero in every run.
set mode [expr {[env_var_exists_and_non_empty ECO_DRT_MODE] ? $::env(ECO_DRT_MODE) : "incremental"}]
if {$mode eq "full"} {
  set passes 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
} elseif {$mode eq "incremental"} {
  set end_iteration [expr {[env_var_exists_and_non_empty ECO_DRT_END_ITERATION] ? $::env(ECO_DRT_END_ITERATION) : 20}]
  set passes [expr {[env_var_exists_and_non_empty ECO_DRT_PASSES] ? $::env(ECO_DRT_PASSES) : 3}]
  lappend arguments -droute_end_iter $end_iteration
} else {
  error "route_eco: ECO_DRT_MODE is '$mode', not incremental or full"
}

# The signal nets with two or more pins, no wire and no global route
proc route_eco_unguided {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { lappend nets $net }
  }
  return $nets
}

# The router can find no access point on a pin of a net that was not
# touched, next to a new or moved cell (DRT-1231). That net loses its wire
# too, and the router runs again.
proc route_eco_detailed {arguments} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$try >= 4 || ![llength $pins]} { error "route_eco: detailed_route failed: $message" }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route_eco: no net on pin $pin" }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "ROUTE_ECO: no access point on $pin; wire of [[$iterm getNet] getName] removed"
    }
  }
}

# The signal nets that the router's report names as sources of its
# violations. Each violation's sources line reads 'srcs: net:NAME ...'
# (older routers write the bare name). Violations whose line names no
# signal net of the block are counted in the log; the nets of the others
# are returned. A report that is missing or lists no violation is an error.
proc route_eco_violation_nets {report} {
  set block [ord::get_db_block]
  if {![file readable $report]} { error "route_eco: no violation report $report" }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets [dict create]
  set violations 0
  set unnamed 0
  foreach line $lines {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} { incr violations }
    if {![string match "srcs:*" $line]} continue
    set found 0
    foreach token [split [string range $line 5 end] " "] {
      if {$token eq ""} continue
      regsub {^net:} $token "" name
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
      set found 1
    }
    if {!$found} { incr unnamed }
  }
  if {$violations == 0} { error "route_eco: violation report $report lists no violation" }
  puts "ROUTE_ECO: $violations violations in $report, $unnamed without a signal net"
  return [dict values $nets]
}

# A pass after the first runs in a session of its own (ECO_RESUME=1) on
# 5_route_eco_drt.odb, which the pass before wrote with its kept wires
# still FIXED. The router keeps its own copy of the design from one
# detailed_route to the next in a session: there a net whose FIXED wire was
# removed stayed fixed to it and was left unrouted, and a removed wire's
# violations came back at the same spots (run part_eco_fixed1).
# The nets named in the pass's violations lose their wires and are routed
# again from their guides, which the database keeps. Kept wires without a
# non-default rule that lie within ECO_PASS_HALO um (0.2 unless set) of a
# violation, on its layer or a routing layer next to it, are written
# ROUTED, so that the router may move them there; the clock tree's wires
# with a rule stay FIXED. (Up to commit 45b9c95 only the wires' M1 to M3
# shapes were compared, which left the M5 neighbours of two M5 shorts
# FIXED in pass 3 of run part_eco_fixed2.)
# Each violation as {layer x1 y1 x2 y2}, in microns
proc route_eco_violation_boxes {report} {
  set file [open $report]
  set boxes {}
  foreach line [split [read $file] "\n"] {
    if {![string match "*bbox =*" $line]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line match x1 y1 x2 y2 layer]} {
      close $file
      error "route_eco: unread box line in $report: $line"
    }
    lappend boxes [list $layer $x1 $y1 $x2 $y2]
  }
  close $file
  return $boxes
}

# The routing layers next to a violation on the named layer: for a routing
# layer, itself and the routing layers below and above; for a cut layer,
# the two that it joins
proc route_eco_near_layers {name} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "route_eco: the violation report names layer $name, which the technology lacks" }
  set near {}
  if {[$layer getType] eq "ROUTING"} {
    lappend near $name
    foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
      if {$cut eq "NULL"} continue
      set next [expr {$cut eq [$layer getLowerLayer] ? [$cut getLowerLayer] : [$cut getUpperLayer]}]
      if {$next ne "NULL" && [$next getType] eq "ROUTING"} { lappend near [$next getName] }
    }
  } else {
    foreach next [list [$layer getLowerLayer] [$layer getUpperLayer]] {
      if {$next ne "NULL" && [$next getType] eq "ROUTING"} { lappend near [$next getName] }
    }
  }
  if {![llength $near]} { error "route_eco: no routing layer next to $name" }
  return $near
}

set pass_file $::env(RESULTS_DIR)/5_route_eco_pass.txt
set resume [expr {[env_var_exists_and_non_empty ECO_RESUME] && $::env(ECO_RESUME)}]
if {$resume} {
  if {![file readable $pass_file]} { error "route_eco: ECO_RESUME set without $pass_file" }
  set file [open $pass_file]
  set pass [string trim [read $file]]
  close $file
  if {![string is integer -strict $pass] || $pass < 2} { error "route_eco: $pass_file reads '$pass'" }
  if {$mode ne "incremental"} { error "route_eco: ECO_RESUME is set in $mode mode, which routes in one pass" }
  load_design 5_route_eco_drt.odb 5_route.sdc
  set block [ord::get_db_block]
  set nets [route_eco_violation_nets $drc_report]
  if {![llength $nets]} { error "route_eco: the violations of pass [expr {$pass - 1}] name no signal net" }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ROUTE_ECO: pass $pass; wires of [llength $nets] nets in the violations removed: [lmap net $nets {$net getName}]"
  set pass_halo [expr {[env_var_exists_and_non_empty ECO_PASS_HALO] ? $::env(ECO_PASS_HALO) : 0.2}]
  set dbu [$block getDbUnitsPerMicron]
  set near_boxes [dict create]
  foreach box [route_eco_violation_boxes $drc_report] {
    lassign $box layer x1 y1 x2 y2
    route_eco_bin near_boxes [route_eco_near_layers $layer] [list \
      [expr {round(($x1 - $pass_halo) * $dbu)}] [expr {round(($y1 - $pass_halo) * $dbu)}] \
      [expr {round(($x2 + $pass_halo) * $dbu)}] [expr {round(($y2 + $pass_halo) * $dbu)}]]
  }
  set opened {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || "FIXED" ni [wire_types $wire]} continue
    if {[route_eco_touches $wire $near_boxes]} {
      wire_set_type $net ROUTED
      lappend opened [$net getName]
    }
  }
  puts "ROUTE_ECO: [llength $opened] kept wires within $pass_halo um of the violations written ROUTED: $opened"
} else {
  set pass 1
  load_design 5_route.odb 5_route.sdc
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef }
  # Every unchanged net keeps its extracted parasitics. The resizer times the
  # nets that it changes by wire-load models (EST-0027), which give them no
  # wire, so its figures are optimistic on those nets. With the placement as
  # the source instead (est::set_parasitics_src placement), two tries came out
  # 75 ps worse on the partition's outputs after extraction, each output's
  # inverter beside its port buffer (runs/l2pc_route_s7.rst).
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

  # The clock lanes' straight wires (forward_route.tcl) and their buffers stay.
  foreach net [$block getNets] {
    if {[string match *_straight [$net getName]]} { $net setDoNotTouch 1 }
  }

  proc route_eco_figures {label} {
    set block [ord::get_db_block]
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
    set tns   [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    puts [format "ROUTE_ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps, slew misses %d, capacitance misses %d, cells %d" \
      $label $setup $tns $hold $slews $caps [llength [$block getInsts]]]
  }
  route_eco_figures before

  # Each net's pins, and each instance's master and place, before the repairs
  proc route_eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [route_eco_pins $net] }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # The guides of the global-route stage give the router its starting routes.
  # They name the nets as the router did, before eco.tcl renamed some apart
  # from their instances (net_names.tcl); those names are mapped alike.
  proc route_eco_guides {} {
    set block [ord::get_db_block]
    set in  [open $::env(RESULTS_DIR)/route.guide]
    set out [open $::env(RESULTS_DIR)/route_eco.guide w]
    set name_next 1
    set mapped 0
    while {[gets $in line] >= 0} {
      if {$name_next} {
        if {[$block findNet $line] eq "NULL"} {
          set renamed [regsub -all {[^A-Za-z0-9_]} $line _]_net
          if {[$block findNet $renamed] eq "NULL"} { error "route_eco: guides name net $line, which is not in the database" }
          set line $renamed
          incr mapped
        }
        set name_next 0
      } elseif {$line eq ")"} {
        set name_next 1
      }
      puts $out $line
    }
    close $in
    close $out
    puts "ROUTE_ECO: guides of $mapped renamed nets mapped"
  }
  source $::env(FASTROUTE_TCL)
  route_eco_guides
  read_guides $::env(RESULTS_DIR)/route_eco.guide
  remove_fillers
  global_route -start_incremental

  # Clock leaves
  # A leaf whose far registers see more than ECO_CLOCK_SLEW ps of slew at the
  # slow corner gets a clone of its buffer, fed from the buffer's own input
  # and placed among the registers farther than the median from the buffer,
  # which move to it. Its registers then lose the leaf's long M2 and M3 wire
  # (22 to 30 ps at SS on the worst two leaves of run part_eco_full1), which
  # set the partition's clock slew and port skew. Nets that drive buffers
  # or clock gates stay as built: the repairs time a changed net without
  # its wire, and a clone there would shift every register below it. The
  # tree builder's dummy loads (clkload*) count as registers.
  if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
    set cloned 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      set master [$buffer getMaster]
      if {![string match BUF* [$master getName]]} continue
      set input [[$buffer findITerm A] getNet]
      if {$input eq "NULL"} continue
      set worst 0.0
      set sinks {}
      set registers_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {![string match {[SD]DF*} [[$sink getMaster] getName]] && ![string match clkload* [$sink getName]]} {
          set registers_only 0
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
        lappend sinks $iterm
      }
      if {!$registers_only || $worst <= $::env(ECO_CLOCK_SLEW) || [llength $sinks] < 2} continue

      lassign [$buffer getLocation] bx by
      set ranked {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm $x $y]
      }
      set ranked [lsort -integer -index 0 $ranked]
      set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
      set sum_x 0
      set sum_y 0
      foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
      }
      set clone [odb::dbInst_create $block $master "[$buffer getName]_clone"]
      set leaf  [odb::dbNet_create $block "[$net getName]_clone"]
      $leaf setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} { $leaf setNonDefaultRule [$net getNonDefaultRule] }
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $leaf
      foreach entry $far {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $leaf
      }
      $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $clone setPlacementStatus PLACED
      puts [format "ROUTE_ECO: clock leaf %s at %.1f ps; %d of %d sinks moved to %s" \
        [$net getName] $worst [llength $far] [llength $sinks] [$clone getName]]
      incr cloned
    }
    puts "ROUTE_ECO: $cloned clock leaves cloned"
    route_eco_figures "after the clock leaves"
  }

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  route_eco_figures "after repair_design"
  # With ECO_SETUP_SIZING_ONLY set, the setup repair keeps to sizing,
  # threshold, pin-swap and clone moves. In the round on the ECO's result
  # the global routes of the moved port buffers' nets are incomplete
  # (EST-0026), and the moves that build buffer trees from them failed on
  # such nets: rebuffering stopped with RSZ-0074 on u_link.lane_dn[104] and
  # buffer removal crashed in stitchTrees (run part_defects3).
  set sizing_only [expr {[env_var_exists_and_non_empty ECO_SETUP_SIZING_ONLY] && $::env(ECO_SETUP_SIZING_ONLY)}]
  set setup_moves [expr {$sizing_only ? {-skip_buffering -skip_buffer_removal} : {}}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_moves -verbose
  route_eco_figures "after repair_timing -setup"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  route_eco_figures "after repair_timing -hold"

  # Long nets left over the slew limit
  # repair_design leaves some long nets over the limit when it cannot build
  # their buffer tree (RSZ-0075 on the driver). Each load over the limit less
  # ECO_SLEW_MARGIN gets a buffer halfway from the driver.
  utl::teeStringBegin
  report_check_types -max_slew
  set text [utl::teeStringEnd]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> limit]} {
    error "route_eco: no slew limit in report_check_types"
  }
  set_max_transition [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  # Loads by database net. Names go through the timer's objects, since the
  # database escapes the brackets of bus and array names. Pins of hardened
  # blocks are left alone: a buffer halfway would stand inside the block.
  set long_loads [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set sta_pin [get_pins $pin]
    if {[get_property $sta_pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
    dict lappend long_loads $net [list $iterm $sta_pin]
  }
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  dict for {net loads} $long_loads {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $loads {
      lassign $load iterm sta_pin
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $sta_pin
    }
    set count [llength $loads]
    set x [expr {($dx + $sum_x / double($count)) / 2.0 / $dbu}]
    set y [expr {($dy + $sum_y / double($count)) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name "long_net_buffer_$inserted"
    puts [format "ROUTE_ECO: long net %s: buffer at %.2f %.2f for %d loads" [$net getName] $x $y $count]
    incr inserted
  }
  # The design's limit stays set, so later counts also take in output
  # ports, which have no limit of their own.
  set_max_transition $limit [current_design]
  puts "ROUTE_ECO: $inserted long nets buffered"
  route_eco_figures "after the long nets"

  # One driver on every net
  set bad {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
    if {$drivers != 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend bad "[$net getName] ($drivers)" }
  }
  if {[llength $bad]} { error "route_eco: [llength $bad] nets without exactly one driver: [lrange $bad 0 19]" }
  if {[env_var_exists_and_non_empty ECO_DRY_RUN]} {
    puts "ROUTE_ECO: dry run, nothing written"
    exit
  }

  # Legalise the new and changed cells only; every other cell is locked.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Nets to route again: every net on a new instance, on one that moved, or on
  # one whose master changed other than by threshold flavour
  proc route_eco_root {master} { regsub {_ASAP7_75t_(L|SL|R)$} $master {} }
  set touched [dict create]
  set changed {}
  set counts [dict create new 0 moved 0 resized 0 swapped 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      set why new
    } else {
      lassign [dict get $before $name] old_master old_location old_orient
      if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        set why moved
      } elseif {[route_eco_root $old_master] ne [route_eco_root $master]} {
        set why resized
      } elseif {$old_master ne $master} {
        dict incr counts swapped
        continue
      } else {
        continue
      }
    }
    dict incr counts $why
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  # So is every net whose pins changed: a new net, or one that a new buffer
  # split or a removed buffer joined, whose old wire no longer fits its pins
  # (GRT-0265 on such a net's old wire otherwise).
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [route_eco_pins $net]} continue
    if {![dict exists $touched $name]} { incr rewired }
    dict set touched $name $net
  }
  set removed 0
  dict for {name old} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  puts "ROUTE_ECO: $rewired more nets with changed pins"

  puts "ROUTE_ECO cells: [dict get $counts new] new, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts swapped] threshold swaps, $removed removed; [dict size $touched] nets to route again"

  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ROUTE_ECO: wires of $destroyed nets removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

  if {$mode eq "full"} {
    # Every signal wire goes; each net must have its global route.
    set removed_wires 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed_wires
      }
    }
    puts "ROUTE_ECO: full route; wires of $removed_wires nets removed"
  }

  # The incremental global route can leave a net that is to be routed
  # without a guide, and the detailed router then leaves it open: in run
  # part_defects2 nine two-pin nets of the hold-buffer chains on the lane
  # inputs, 0.5 to 55 um long, around which the setup repair had failed
  # to rebuffer (RSZ-0075), had none. The whole block is then routed
  # globally once more (3 s), which gives every such net its guides.
  set unguided [route_eco_unguided]
  if {[llength $unguided]} {
    puts "ROUTE_ECO: [llength $unguided] nets to route have no global route after the incremental global route: [lmap net $unguided {$net getName}]; global route of the whole block"
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco_full.rpt
    set unguided [route_eco_unguided]
    if {[llength $unguided]} { error "route_eco: [llength $unguided] nets to route have no global route: [lrange [lmap net $unguided {$net getName}] 0 19]" }
  }

  if {$mode eq "incremental"} {
    # The kept wires are written FIXED for the detailed router (wire_type.tcl),
    # so that it routes the new wires around them and never rips one up. With
    # every wire open to it (runs part_eco_lanes7 and part_eco_lanes8), its
    # repair iterations tore up clock-tree wires beside the new wires: their
    # non-default rule's double spacing then found no room beside the M2
    # supply rails, and the same dozen violations came back in each pass.
    # A kept wire whose M1, M2 or M3 shapes lie on a new, moved or resized
    # cell, within ECO_FIX_HALO um (0 unless set), stays ROUTED: it can block
    # the access to the cell's pins, and the router may move it.
    set halo [expr {[env_var_exists_and_non_empty ECO_FIX_HALO] ? $::env(ECO_FIX_HALO) : 0}]
    set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set cell_boxes [dict create]
    foreach inst $changed {
      set box [$inst getBBox]
      route_eco_bin cell_boxes {M1 M2 M3} [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
    set fixed {}
    set open_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      if {[route_eco_touches $wire $cell_boxes]} {
        lappend open_nets [$net getName]
        continue
      }
      wire_set_type $net FIXED
      lappend fixed $net
    }
    puts "ROUTE_ECO: [llength $fixed] kept wires written FIXED; [llength $open_nets] kept wires on the [llength $changed] new, moved or resized cells (halo $halo um) stay ROUTED: $open_nets"
  }
}

route_eco_detailed $arguments
if {![design_is_routed]} { error "route_eco: the design has unrouted nets after pass $pass" }
set markers [detailed_route_num_drvs]
puts "ROUTE_ECO: $markers routing violations after pass $pass of the detailed router"
if {$markers > 0} {
  if {$pass >= $passes} { error "route_eco: $markers routing violations remain after pass $pass" }
  # The next pass, in a session of its own (flow/part.mk runs it while
  # the pass file exists)
  write_db $::env(RESULTS_DIR)/5_route_eco_drt.odb
  set file [open $pass_file w]
  puts $file [expr {$pass + 1}]
  close $file
  puts "ROUTE_ECO: 5_route_eco_drt.odb written for pass [expr {$pass + 1}]"
  exit
}
file delete -force $pass_file

# The kept wires are ROUTED again, as the full route wrote them. A wire
# that a later pass removed has been routed anew and is ROUTED already.
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "route_eco: net [$net getName] has no wire" }
    continue
  }
  if {"FIXED" in [wire_types [$net getWire]]} {
    wire_set_type $net ROUTED
    incr restored
  }
}
puts "ROUTE_ECO: $restored wires written ROUTED again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The recipe checks for this file: a session that ends without it has
# written nothing (run part_final7 ended so after its router, with status 0)
set file [open $::env(RESULTS_DIR)/5_route_eco_done.txt w]
puts $file [clock seconds]
close $file
