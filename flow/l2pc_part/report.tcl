# ---------------------------------------------------------------------------
# report.tcl : stage figures for timing, clock tree and size
# ---------------------------------------------------------------------------
if {[info commands ::clock_arrival::latencies] eq ""} { source /opt/signoff/sdc.tcl }

source [file join [file dirname [info script]] .. common stage_summary.tcl]

# ===========================================================================
# Clock tree
# ===========================================================================
# Latency of every register and macro clock pin at each corner, midway
# between early and late, and each clock lane's delay from port to port.
proc part_clock_summary {stage} {
  set macros [::clock_arrival::macros]
  set flops {}
  set rams {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set cell [[[$pin instance] cell] name]
    dict for {corner time} $corners {
      if {$cell in $macros} { dict lappend rams $corner $time } else { dict lappend flops $corner $time }
    }
  }
  foreach corner [dict keys $flops] {
    set times [dict get $flops $corner]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ram_text ""
    if {[dict exists $rams $corner]} {
      set ram_times [dict get $rams $corner]
      set ram_text [format "  macros %.1f to %.1f" [expr {1e12 * [tcl::mathfunc::min {*}$ram_times]}] \
        [expr {1e12 * [tcl::mathfunc::max {*}$ram_times]}]]
    }
    puts [format "Clock %-5s %-5s registers %d: insertion %.1f mean, %.1f to %.1f, spread %.1f ps%s" \
      $stage $corner [llength $times] [expr {1e12 * $mean}] [expr {1e12 * $low}] [expr {1e12 * $high}] \
      [expr {1e12 * ($high - $low)}] $ram_text]
  }
  # At a lane's output the clock is the lane's generated clock, whose
  # arrival holds its source latency. With several corners loaded, that
  # latency can mix them.
  set lanes [llength [get_ports -quiet thru_clk_out*]]
  for {set k 0} {$k < $lanes} {incr k} {
    set source [lindex [[sta::get_port_pin [get_ports "thru_clk_in\[$k\]"]] vertices] 0]
    set sink   [lindex [[sta::get_port_pin [get_ports "thru_clk_out\[$k\]"]] vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $sink rise $side] {
        lassign $key clock corner edge
        if {$clock ne "core_clk_lane${k}_out" || $edge ne "rise"} continue
        set at_source 0.0
        dict for {source_key source_time} [::clock_arrival::edges $source rise $side] {
          if {$source_key eq [list core_clk_lane$k $corner rise]} { set at_source $source_time }
        }
        puts [format "Clock %-5s %-5s %s lane %d in to out %.1f ps" $stage $corner $side $k [expr {1e12 * ($time - $at_source)}]]
      }
    }
  }
}
