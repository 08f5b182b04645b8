# ---------------------------------------------------------------------------
# shift.sdc : l2pc_part scan shift mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Clock lanes: each carries the clock of a partition farther out from its
# input on the inner edge to its output on the outer edge, through two
# buffers and no register.
set clock_lanes [llength [get_ports thru_clk_in*]]
for {set k 0} {$k < $clock_lanes} {incr k} {
  create_clock -name core_clk_lane$k -period 10000 [get_ports "thru_clk_in\[$k\]"]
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
# Shift mode: scan enabled, every clock gate open
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ===========================================================================
# Drivers and loads
# ===========================================================================
if {![info exists ::part_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ===========================================================================
# Ports
# ===========================================================================
# Every timed port has 20% of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs  {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_clk scan_en test_mode} && ![string match thru_clk_in* $name]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match thru_clk_out* [get_full_name $port]]} { lappend outputs $port }
}

set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0    $outputs
