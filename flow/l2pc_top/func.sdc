# ---------------------------------------------------------------------------
# func.sdc : l2pc_top functional mode, times in ps
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period 938
set fab_period  2500
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode is scan and test mode off. Shift paths get their hold
# repair from shift.sdc in a flow stage of their own.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# P3 and P4 take scan_en from the top's cells, and the other partitions
# through the feed-through lanes of their inner neighbours. The partition's
# Liberty view has no function for a feed-through, so the timer cannot carry
# the constant there and it is stated at those partitions' pins.
foreach part {0 1 2 5 6 7} {
  # scan_en reaches this partition through feed-through wires (see above)
  set_case_analysis 0 [get_pins u_part$part/scan_en]
}

# ---------------------------------------------------------------------------
# Lanes that carry no link
# ---------------------------------------------------------------------------
# Lane 3 into P1, P2, P5 and P6 and the up lanes into P0 and P7 are tied low
# at the top. Through the partitions' feed-through wires they reach the lane 2
# registers of P0, P1, P6 and P7, which therefore hold no link. The
# partition's Liberty view has no function for a feed-through, so the timer
# cannot carry the tie's constant there, and the constant is stated at the
# register inputs instead.
foreach part {0 1 6 7} {
  for {set bit 121} {$bit < 236} {incr bit} {
    # Lane 2 down of an outer partition is tied low at the top (see above)
    set_case_analysis 0 [get_pins "u_part$part/thru_dn_in\[$bit\]"]
  }
}
foreach part {1 6} {
  for {set bit 32} {$bit < 60} {incr bit} {
    # Lane 2 up of P1 and P6 is tied low at the top (see above)
    set_case_analysis 0 [get_pins "u_part$part/thru_up_in\[$bit\]"]
  }
}

# Clock lane 2 into P0, P1 and P2 (P7, P6 and P5) is tied low at the top.
# Through the clock lanes of P2 and P1 (P5 and P6) the constant reaches
# lane 1 of P1 and lanes 0 and 1 of P0 (P6, P7), so none of these inputs
# carries a clock. The partition's Liberty view has no function for a clock
# lane either, so the constant is stated at each of these lane inputs.
foreach {part lanes} {
  0  {0 1 2}
  1  {1 2}
  2  {2}
  5  {2}
  6  {1 2}
  7  {0 1 2}
} {
  foreach lane $lanes {
    # This clock lane input carries only the tie's constant (see above)
    set_case_analysis 0 [get_pins "u_part$part/thru_clk_in\[$lane\]"]
  }
}

# ---------------------------------------------------------------------------
# Environment and derates
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The tag macro has a typical view only, so it takes twice the common derate
set ram_cells [get_lib_cells -quiet */fakeram7_256x34]
if {[llength $ram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $ram_cells
  set_timing_derate -cell_delay -late  1.10 $ram_cells
}
# The partition's timing view holds one delay per arc, which
# write_timing_model takes from the late path. Its early path is about 13%
# shorter (181 against 209 ps from core_clk to up_bist_fail[0] at FF, and
# the view read hold 18 ps better than flat timing), so data arcs through
# the partition copies take an early derate of 0.86 in place of 0.95. Flat
# timing reads the copies as netlists, whose cells keep the common derate.
set part_copies {}
foreach cell [get_cells -filter "ref_name == l2pc_part" u_part*] {
  if {![get_property $cell is_hierarchical]} { lappend part_copies $cell }
}
if {[llength $part_copies]} {
  set_timing_derate -early -cell_delay -data 0.86 $part_copies
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

proc port_budget {outside max_delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $max_delay $inputs
    set_input_delay  {*}$outside -min 0          $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max_delay $outputs
    set_output_delay {*}$outside -min 0          $outputs
  }
}

proc ports_in {args} {
  return [get_ports -quiet -filter "direction == input" $args]
}

proc ports_out {args} {
  return [get_ports -quiet -filter "direction == output" $args]
}

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------
port_budget $core_outside 330 [ports_in slc*]                 [ports_out slc*]
port_budget $core_outside 470 [ports_in req* snp*]            [ports_out req* snp*]
port_budget $core_outside 420 [ports_in pwr_*]                [ports_out pwr_*]

# ---------------------------------------------------------------------------
# fab_clk interface
# ---------------------------------------------------------------------------
port_budget $fab_outside 1100 [ports_in ahb_*]                [ports_out ahb_*]

# ---------------------------------------------------------------------------
# Test ports, 20% of the chain's clock
# ---------------------------------------------------------------------------
# Chains 0 to 34 run on core_clk, chain 35 on fab_clk. scan_en and
# test_mode are held at 0 in this mode and keep the core_clk budget only.
set core_test [expr {0.2 * $core_period}]
set fab_test  [expr {0.2 * $fab_period}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in  [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}
port_budget $core_outside $core_test [concat $core_scan_in [get_ports {scan_en test_mode}]] $core_scan_out
port_budget $fab_outside  $fab_test  [get_ports {scan_in[35]}] [get_ports {scan_out[35]}]

# With scan_en at 0 every scan flop takes D, and each scan_in port reaches
# only the SI pin of its chain's first flop (make scan-in-cone shows this on
# the final netlists), so no setup from these ports is read in this mode.
# Hold stays, since the port is clocked.
set_false_path -setup -from [get_ports scan_in*]

# ---------------------------------------------------------------------------
# Asynchronous inputs and the clock crossing
# ---------------------------------------------------------------------------
# core_rst_n is asynchronous at the pin and feeds only its two-flop reset
# synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to any clock (see above)
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n feeds only the fabric reset synchronizer, so it is bounded to
# one fabric period and has no hold check.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
# fab_rst_n has no hold relation to any clock (see above)
set_false_path -hold -from [get_ports fab_rst_n]

# The clocks are asynchronous. Paths from core_clk to fab_clk end in the
# acknowledge and reset synchronizers or in read data held stable under the
# handshake, so they are bounded to one core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold between asynchronous clocks is meaningless (see above)
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Paths from fab_clk to core_clk end in the request and reset synchronizers
# or in address and write data held stable under the handshake, so they are
# bounded to one core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks is meaningless (see above)
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
