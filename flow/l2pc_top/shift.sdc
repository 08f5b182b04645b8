# ---------------------------------------------------------------------------
# shift.sdc : l2pc_top scan shift mode, times in ps
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk  -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift holds scan_en and test_mode high for the whole test
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole test (see above)
set_case_analysis 1 [get_ports test_mode]

# P3 and P4 take scan_en from the top's cells, and the other partitions
# through the feed-through lanes of their inner neighbours. The partition's
# Liberty view has no function for a feed-through, so the timer cannot carry
# the constant there and it is stated at those partitions' pins.
foreach part {0 1 2 5 6 7} {
  # scan_en reaches this partition through feed-through wires (see above)
  set_case_analysis 1 [get_pins u_part$part/scan_en]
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

# ---------------------------------------------------------------------------
# Ports, 20% of the shift period
# ---------------------------------------------------------------------------
set budget [expr {0.2 * $shift_period}]
set core_inputs  [get_ports -filter "direction == input"  {slc* req* snp* pwr_*}]
set core_outputs [get_ports -filter "direction == output" {slc* req* snp* pwr_*}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_inputs  [get_ports scan_in\[$chain\]]
  lappend core_outputs [get_ports scan_out\[$chain\]]
}
set fab_inputs  [concat [get_ports -filter "direction == input"  ahb_*] [get_ports {scan_in[35]}]]
set fab_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[35]}]]
set_input_delay  {*}$core_outside -max $budget $core_inputs
set_input_delay  {*}$core_outside -min 0       $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0       $core_outputs
set_input_delay  {*}$fab_outside  -max $budget $fab_inputs
set_input_delay  {*}$fab_outside  -min 0       $fab_inputs
set_output_delay {*}$fab_outside  -max $budget $fab_outputs
set_output_delay {*}$fab_outside  -min 0       $fab_outputs

# ---------------------------------------------------------------------------
# Asynchronous inputs and the clock crossing
# ---------------------------------------------------------------------------
# core_rst_n is asynchronous at the pin and feeds only its reset
# synchronizer, so it is bounded to one shift period with no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to any clock (see above)
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n is asynchronous at the pin and feeds only its reset
# synchronizer, so it is bounded to one shift period with no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports fab_rst_n]
# fab_rst_n has no hold relation to any clock (see above)
set_false_path -hold -from [get_ports fab_rst_n]

# The clocks stay asynchronous in shift and no chain mixes them. What crosses
# ends in the handshake synchronizers or in held data, so it is bounded to
# one shift period instead of timed.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold between asynchronous clocks is meaningless (see above)
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Crossings from fab_clk to core_clk are bounded alike (see above)
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks is meaningless (see above)
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
