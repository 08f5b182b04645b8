# ---------------------------------------------------------------------------
# report.tcl : top stage figures for timing, clocks and size
# ---------------------------------------------------------------------------
if {[info commands ::clock_arrival::latencies] eq ""} { source /opt/signoff/sdc.tcl }

source [file join [file dirname [info script]] .. common stage_summary.tcl]

# ===========================================================================
# Clocks
# ===========================================================================
# Arrival at the core_clk pin of every partition, midway between early and
# late, as {corner {instance ps}}. P0 to P2 and P5 to P7 are reached through
# the clock lanes' arcs in the views.
proc partition_clock_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  for {set part 0} {$part < 8} {incr part} {
    set pin [sta::find_pin u_part$part/core_clk]
    if {$pin eq "" || $pin eq "NULL"} { error "partition_clock_arrivals: no pin u_part$part/core_clk" }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival core_clk]} { error "partition_clock_arrivals: core_clk does not reach u_part$part/core_clk" }
    dict for {corner time} [dict get $arrival core_clk] {
      dict set found $corner u_part$part [expr {1e12 * $time}]
    }
  }
  return $found
}

# Insertion delay of the top's registers at each corner, and the arrival at
# the clock pins of the eight partitions
proc top_clock_summary {stage} {
  set pins [partition_clock_arrivals]
  foreach clock {core_clk fab_clk} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
      if {[[[$pin instance] cell] name] eq "l2pc_part"} continue
      dict for {corner time} $corners { dict lappend times $corner $time }
    }
    dict for {corner values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set partitions ""
      if {$clock eq "core_clk" && [dict exists $pins $corner]} {
        set arrivals {}
        dict for {name time} [dict get $pins $corner] { lappend arrivals "$name [format %.1f $time]" }
        set partition_times [dict values [dict get $pins $corner]]
        set partitions [format "  partition pins: %s ps, spread %.1f ps" [join $arrivals {, }] \
          [expr {[tcl::mathfunc::max {*}$partition_times] - [tcl::mathfunc::min {*}$partition_times]}]]
      }
      puts [format "Clock %-5s %-8s %-5s registers %d: insertion %.1f mean, %.1f to %.1f, spread %.1f ps%s" \
        $stage $clock $corner [llength $values] [expr {1e12 * $mean}] [expr {1e12 * $low}] [expr {1e12 * $high}] \
        [expr {1e12 * ($high - $low)}] $partitions]
    }
  }
}
