# ---------------------------------------------------------------------------
# l2pc_part.toml : sign-off configuration of the slice partition
# ---------------------------------------------------------------------------
include = "signoff/l2pc_part.limits.toml"
design  = "designs/l2pc_part.json"

[files]
synth = "build/l2pc_part/results/asap7/l2pc_part/base/1_2_yosys.v"
odb   = "build/l2pc_part/results/asap7/l2pc_part/base/6_final.odb"
gds   = "build/l2pc_part/views/l2pc_part.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/l2pc_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/l2pc_part/shift.sdc"]

# ---------------------------------------------------------------------------
# Clock lanes
# ---------------------------------------------------------------------------
# Each lane carries core_clk of a partition farther out, so it takes the
# core clock's limits.
[[timing.clock]]
name           = ["core_clk_lane*"]
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Port budgets of Table 18 of the specification
# ---------------------------------------------------------------------------
# Every partition is clocked alike through the clock lanes. The slice rows
# carry the offset of the partitions' registers from the top's (15 ps either
# way at the slow corner, 15 ps early to 40 ps late at the fast one).
[[timing.port]]
name      = ["slc_*"]
modes     = ["func"]
input_ns  = [-0.040, 0.345]
output_ns = [-0.015, 0.345]

[[timing.port]]
name     = ["dn_*", "core_rst"]
modes    = ["func"]
input_ns = [0.0, 0.670]

[[timing.port]]
name      = ["up_*"]
modes     = ["func"]
output_ns = [-0.040, 0.748]

# Lanes mix registered bits, feed-throughs and scan fields; the bounds
# hold for all three. The clock lanes carry clocks and take no budget.
[[timing.port]]
name      = ["thru_dn_*", "thru_up_*"]
modes     = ["func"]
input_ns  = [0.0, 0.1876]
output_ns = [0.0, 0.1876]

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no test-only logic; test_mode travels with the other scan fields so that every partition's lanes carry the same fields"

# ---------------------------------------------------------------------------
# Macros and inserted logic
# ---------------------------------------------------------------------------
# The kit's view draws 1.345 pJ per clock edge, about 2.9 mW; the power run
# counts the specification's 1.4 mW from a copy with that energy
# (make macro-power, scripts/macro_power.py). Timing stays the kit's.
[[macro]]
name = "fakeram7_256x34"
lib  = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib", typical = "build/reports/fakeram7_256x34_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into four chains after synthesis"
