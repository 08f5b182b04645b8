# ---------------------------------------------------------------------------
# func.sdc : l2pc_part functional mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name core_clk -period 938 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Clock lanes: each carries the clock of a partition farther out from its
# input on the inner edge to its output on the outer edge, through two
# buffers and no register. At the top all of them are core_clk.
set clock_lanes [llength [get_ports thru_clk_in*]]
for {set k 0} {$k < $clock_lanes} {incr k} {
  create_clock -name core_clk_lane$k -period 938 [get_ports "thru_clk_in\[$k\]"]
  create_generated_clock -name core_clk_lane${k}_out -source [get_ports "thru_clk_in\[$k\]"] -divide_by 1 [get_ports "thru_clk_out\[$k\]"]
}

# ===========================================================================
# Derates
# ===========================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tag macro has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# ===========================================================================
# Modes
# ===========================================================================
# Functional mode: scan and test mode off. Shift paths get their hold repair
# from shift.sdc in a stage of their own.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ===========================================================================
# Drivers and loads
# ===========================================================================
# Timing views are written without the driver, which write_timing_model
# would otherwise count into every arc.
if {![info exists ::part_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ===========================================================================
# Port groups
# ===========================================================================
# Thru index i holds bits [i*W +: W]. Index 1 (inner lane 2) is registered,
# indices 0 and 2 are buffered wires. The scan fields (scan_en, test_mode,
# scan_in, scan_out) are the last bits of each index and always pass as wires.
set down_width [expr {[llength [get_ports thru_dn_in*]] / 3}]
set up_width   [expr {[llength [get_ports thru_up_in*]] / 3}]
set down_scan  [llength [get_ports {scan_en test_mode scan_in*}]]
set up_scan    [llength [get_ports scan_out*]]

set lane_registered  {}
set lane_wire        {}
set lane_scan        {}
foreach {port width scan} [list thru_dn_in $down_width $down_scan thru_dn_out $down_width $down_scan \
                                thru_up_in $up_width $up_scan thru_up_out $up_width $up_scan] {
  for {set lane 0} {$lane < 3} {incr lane} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set name "$port\[[expr {$lane * $width + $bit}]\]"
      if {$bit >= $width - $scan} {
        lappend lane_scan $name
      } elseif {$lane == 1} {
        dict lappend lane_registered $port $name
      } else {
        dict lappend lane_wire $port $name
      }
    }
  }
}

set own_in   [get_ports {dn_* core_rst}]
set own_out  [get_ports up_*]
set slice_in [get_ports slc_* -filter "direction == input"]
set slice_out [get_ports slc_* -filter "direction == output"]
set test_names [concat {scan_en test_mode scan_in* scan_out*} $lane_scan]
set test_in  [get_ports $test_names -filter "direction == input"]
set test_out [get_ports $test_names -filter "direction == output"]

# ===========================================================================
# Link budgets
# ===========================================================================
# The top clocks every partition from its root, P3 and P4 at their pins and
# the others through the clock lanes of the partitions inward of them, each
# delayed so that all clock pins see the same arrival. Both ends of every
# link hop are registers clocked alike, so a hop is wire, the mismatch of
# the clock lanes and the OCV of the clock paths that are not shared, which
# share only the top's root. The worst hop runs from P0 up to the lane
# register in P2, or down from that register to P0 (ps, slow corner):
#   clock to output and output buffer in P0                 60
#   two channel hops (10 um)                                12
#   P1 lane, 127 um                                        119
#   half of P2, 63 um, register input and setup         59 + 30
#   OCV on data and unshared clock (5% of two insertions
#   of about 520 ps and of the data path)                   90
#   clock lane mismatch                                     90
#   uncertainty                                             30
#   total                                                  490 of 938
# The 448 ps left are shared out over the three segments that lie inside a
# partition, in proportion to their planned delays (60, 119 and 89 ps, so
# factor 2.67): launch register to pin 160, feed-through 318, pin to capture
# register 238. Channels, mismatch and OCV stay outside as planned, and a
# down hop is split like an up hop. A lane register sits mid-partition; its
# up output keeps the feed-through's 318, since the hop it starts crosses
# P3 (P4) only and ends at the top's registers.
#   registered input, up or down : 160 + 12 + 318 + 90 + 90       = 670
#   registered output            : 12 + 318 + 238 + 90 + 90       = 748
#   registered lane output, down : 938 - 30 - 160                 = 748
#   registered lane output, up   : 938 - 30 - 318                 = 590
#   feed-through input           : 160 + 6 + 90                   = 256
#   feed-through output          : 6 + 238 + 90                   = 334
# Hold, fast corner: neighbouring partitions are clocked within the lanes'
# mismatch of each other, either way. The launching register covers it: a
# registered link output changes no sooner than 40 ps after the clock, so a
# registered input, and a feed-through on the way, gets 0. Held at the
# inputs instead, the hold buffers of a -40 ps budget cost the down link
# 200 ps of its 238 at the slow corner (-30.6 ps at the clock tree stage).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set link_hold -40

set registered_in [concat $own_in [get_ports [dict get $lane_registered thru_dn_in]] \
                                  [get_ports [dict get $lane_registered thru_up_in]]]
set_input_delay  {*}$outside -max 670        $registered_in
set_input_delay  {*}$outside -min 0          $registered_in

set_output_delay {*}$outside -max 748        $own_out
set_output_delay {*}$outside -min $link_hold $own_out
set_output_delay {*}$outside -max 590        [get_ports [dict get $lane_registered thru_up_out]]
set_output_delay {*}$outside -min $link_hold [get_ports [dict get $lane_registered thru_up_out]]
set_output_delay {*}$outside -max 748        [get_ports [dict get $lane_registered thru_dn_out]]
set_output_delay {*}$outside -min $link_hold [get_ports [dict get $lane_registered thru_dn_out]]

set feed_in  [get_ports [concat [dict get $lane_wire thru_dn_in] [dict get $lane_wire thru_up_in]]]
set feed_out [get_ports [concat [dict get $lane_wire thru_dn_out] [dict get $lane_wire thru_up_out]]]
set_input_delay  {*}$outside -max 256        $feed_in
set_input_delay  {*}$outside -min 0          $feed_in
set_output_delay {*}$outside -max 334        $feed_out
set_output_delay {*}$outside -min 0          $feed_out

# ===========================================================================
# Slice interface
# ===========================================================================
# The slice counts 330 ps from the top's registers, for its outputs and
# for the inputs it needs. The partitions' registers are clocked at the
# top's to within 15 ps either way at the slow corner, and from 15 ps
# before to 40 ps after them at the fast corner, the lanes' mismatch
# included (Table 18 of the specification). An early partition gets that
# much less for its inputs and must hold its outputs that long; a late one
# holds its inputs that long and has that much less for its outputs.
set_input_delay  {*}$outside -max 345 $slice_in
set_input_delay  {*}$outside -min -40 $slice_in
set_output_delay {*}$outside -max 345 $slice_out
set_output_delay {*}$outside -min -15 $slice_out

# ===========================================================================
# Test
# ===========================================================================
# 20% of the period (187.6 ps)
set_input_delay  {*}$outside -max 187.6 $test_in
set_input_delay  {*}$outside -min 0     $test_in
set_output_delay {*}$outside -max 187.6 $test_out
set_output_delay {*}$outside -min 0     $test_out
