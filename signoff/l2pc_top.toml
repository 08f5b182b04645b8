# ---------------------------------------------------------------------------
# l2pc_top.toml : sign-off configuration of the strip top
# ---------------------------------------------------------------------------
include = "signoff/l2pc_top.limits.toml"
design  = "design.json"

# Partition views from the partition's own build
[vars]
views       = "build/l2pc_part/views"
typical_lib = "build/l2pc_part/views/l2pc_part_typical.lib"

[files]
synth = "build/l2pc_top/results/asap7/l2pc_top/base/1_2_yosys.v"
odb   = "build/l2pc_top/results/asap7/l2pc_top/base/6_final.odb"
gds   = "build/l2pc_top/results/asap7/l2pc_top/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/l2pc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/l2pc_top/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's view draws 1.345 pJ per clock edge, about 2.9 mW; the power run
# counts the specification's 1.4 mW from a copy with that energy
# (make macro-power, scripts/macro_power.py). Timing stays the kit's.
[[macro]]
name = "fakeram7_256x34"
lib  = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib", typical = "build/reports/fakeram7_256x34_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }

[[macro]]
name = "l2pc_part"
lef  = "$views/l2pc_part.lef"
gds  = "$views/l2pc_part.gds"
lib  = { slow = "$views/l2pc_part_slow.lib", typical = "$typical_lib", fast = "$views/l2pc_part_fast.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains by location after synthesis"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers sit at word addresses and every access is a whole word, so the slave registers only haddr[11:2] into the core"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and both pairs are answered alike"

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "the slave takes single transfers of whole words, serves a burst as single transfers and has no protection levels"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 16 (ECC_INJECT.two_bits), so those write data bits are dropped"

[[allow]]
what   = "unread_input"
names  = ["req*_addr[0]", "req*_addr[1]", "req*_addr[2]", "req*_addr[3]", "req*_addr[4]", "req*_addr[5]", "req*_addr[6]",
          "snp*_acaddr[0]", "snp*_acaddr[1]", "snp*_acaddr[2]", "snp*_acaddr[3]", "snp*_acaddr[4]", "snp*_acaddr[5]", "snp*_acaddr[6]"]
reason = "requests and snoops name a 128-byte line, so the offset A[6:0] within it is ignored"

[[allow]]
what   = "unread_input"
names  = ["snp*_acprot"]
reason = "the ACE snoop protection is accepted and not used"

# ---------------------------------------------------------------------------
# Clock and reset crossings
# ---------------------------------------------------------------------------
# Shift mode holds scan_en high and only moves the chains, so sign-off does
# not search it for crossings and the reset pins need no entry there.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled only by its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_crossing", "u_fab_reset.second", "u_core_reset_to_fab.stage"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer, and the core reset taken by the fabric side returns to the core through another, which ends the crossing's reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request_toggle"]
gated_by = ["core_rst_crossing", "u_core_reset_returned.stage", "u_fab_reset_to_core.stage"]
reason = "AHB request toggle into the core-side request synchronizer, cleared synchronously by the core side's crossing reset (the core reset, its handshake register and the two resets returned from the fabric side through their own synchronizers)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_toggle", "u_regs.irq"]
gated_by = ["u_core_reset_to_fab.stage"]
reason = "core acknowledge toggle and interrupt into the fabric-side synchronizers, cleared synchronously by the fabric side's crossing reset (the fabric reset, and the core reset taken through its own synchronizer)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.access_address", "u_ahb_slave.access_write", "u_ahb_slave.access_write_data"]
reason = "address and write data stay stable from the request toggle until the acknowledge, and the core reads them only under the synchronized request"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' chains: func.sdc cuts setup from every scan_in port, which makes them asynchronous here; with scan_en at 0 each port reaches only the SI pin of its chain's first flop, which then takes D (make scan-in-cone on the final netlists), and the chains shift only in shift mode, where the ports are timed"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_read_data"]
reason = "read data is loaded before the acknowledge toggles and the slave captures it only under the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------
# Generated by flow/l2pc_top/bump_map.tcl from the die outline; do not edit.
[power]
sources.VDD = [
  ["M9", 18.750, 19.000],
  ["M9", 18.750, 25.000],
  ["M9", 18.750, 31.000],
  ["M9", 23.750, 19.000],
  ["M9", 23.750, 25.000],
  ["M9", 23.750, 31.000],
  ["M9", 28.750, 19.000],
  ["M9", 28.750, 25.000],
  ["M9", 28.750, 31.000],
  ["M9", 118.750, 19.000],
  ["M9", 118.750, 25.000],
  ["M9", 118.750, 31.000],
  ["M9", 123.750, 19.000],
  ["M9", 123.750, 25.000],
  ["M9", 123.750, 31.000],
  ["M9", 128.750, 19.000],
  ["M9", 128.750, 25.000],
  ["M9", 128.750, 31.000],
  ["M9", 218.750, 19.000],
  ["M9", 218.750, 25.000],
  ["M9", 218.750, 31.000],
  ["M9", 223.750, 19.000],
  ["M9", 223.750, 25.000],
  ["M9", 223.750, 31.000],
  ["M9", 228.750, 19.000],
  ["M9", 228.750, 25.000],
  ["M9", 228.750, 31.000],
  ["M9", 318.750, 19.000],
  ["M9", 318.750, 25.000],
  ["M9", 318.750, 31.000],
  ["M9", 323.750, 19.000],
  ["M9", 323.750, 25.000],
  ["M9", 323.750, 31.000],
  ["M9", 328.750, 19.000],
  ["M9", 328.750, 25.000],
  ["M9", 328.750, 31.000],
  ["M9", 418.750, 19.000],
  ["M9", 418.750, 25.000],
  ["M9", 418.750, 31.000],
  ["M9", 423.750, 19.000],
  ["M9", 423.750, 25.000],
  ["M9", 423.750, 31.000],
  ["M9", 428.750, 19.000],
  ["M9", 428.750, 25.000],
  ["M9", 428.750, 31.000],
  ["M9", 518.750, 19.000],
  ["M9", 518.750, 25.000],
  ["M9", 518.750, 31.000],
  ["M9", 523.750, 19.000],
  ["M9", 523.750, 25.000],
  ["M9", 523.750, 31.000],
  ["M9", 528.750, 19.000],
  ["M9", 528.750, 25.000],
  ["M9", 528.750, 31.000],
  ["M9", 618.750, 19.000],
  ["M9", 618.750, 25.000],
  ["M9", 618.750, 31.000],
  ["M9", 623.750, 19.000],
  ["M9", 623.750, 25.000],
  ["M9", 623.750, 31.000],
  ["M9", 628.750, 19.000],
  ["M9", 628.750, 25.000],
  ["M9", 628.750, 31.000],
  ["M9", 718.750, 19.000],
  ["M9", 718.750, 25.000],
  ["M9", 718.750, 31.000],
  ["M9", 723.750, 19.000],
  ["M9", 723.750, 25.000],
  ["M9", 723.750, 31.000],
  ["M9", 728.750, 19.000],
  ["M9", 728.750, 25.000],
  ["M9", 728.750, 31.000],
  ["M9", 818.750, 19.000],
  ["M9", 818.750, 25.000],
  ["M9", 818.750, 31.000],
  ["M9", 823.750, 19.000],
  ["M9", 823.750, 25.000],
  ["M9", 823.750, 31.000],
  ["M9", 828.750, 19.000],
  ["M9", 828.750, 25.000],
  ["M9", 828.750, 31.000],
  ["M9", 918.750, 19.000],
  ["M9", 918.750, 25.000],
  ["M9", 918.750, 31.000],
  ["M9", 923.750, 19.000],
  ["M9", 923.750, 25.000],
  ["M9", 923.750, 31.000],
  ["M9", 928.750, 19.000],
  ["M9", 928.750, 25.000],
  ["M9", 928.750, 31.000],
  ["M9", 1018.750, 19.000],
  ["M9", 1018.750, 25.000],
  ["M9", 1018.750, 31.000],
  ["M9", 1023.750, 19.000],
  ["M9", 1023.750, 25.000],
  ["M9", 1023.750, 31.000],
  ["M9", 1028.750, 19.000],
  ["M9", 1028.750, 25.000],
  ["M9", 1028.750, 31.000],
  ["M9", 1118.750, 19.000],
  ["M9", 1118.750, 25.000],
  ["M9", 1118.750, 31.000],
  ["M9", 1123.750, 19.000],
  ["M9", 1123.750, 25.000],
  ["M9", 1123.750, 31.000],
  ["M9", 1128.750, 19.000],
  ["M9", 1128.750, 25.000],
  ["M9", 1128.750, 31.000],
  ["M9", 68.750, 69.000],
  ["M9", 68.750, 75.000],
  ["M9", 68.750, 81.000],
  ["M9", 73.750, 69.000],
  ["M9", 73.750, 75.000],
  ["M9", 73.750, 81.000],
  ["M9", 78.750, 69.000],
  ["M9", 78.750, 75.000],
  ["M9", 78.750, 81.000],
  ["M9", 168.750, 69.000],
  ["M9", 168.750, 75.000],
  ["M9", 168.750, 81.000],
  ["M9", 173.750, 69.000],
  ["M9", 173.750, 75.000],
  ["M9", 173.750, 81.000],
  ["M9", 178.750, 69.000],
  ["M9", 178.750, 75.000],
  ["M9", 178.750, 81.000],
  ["M9", 268.750, 69.000],
  ["M9", 268.750, 75.000],
  ["M9", 268.750, 81.000],
  ["M9", 273.750, 69.000],
  ["M9", 273.750, 75.000],
  ["M9", 273.750, 81.000],
  ["M9", 278.750, 69.000],
  ["M9", 278.750, 75.000],
  ["M9", 278.750, 81.000],
  ["M9", 368.750, 69.000],
  ["M9", 368.750, 75.000],
  ["M9", 368.750, 81.000],
  ["M9", 373.750, 69.000],
  ["M9", 373.750, 75.000],
  ["M9", 373.750, 81.000],
  ["M9", 378.750, 69.000],
  ["M9", 378.750, 75.000],
  ["M9", 378.750, 81.000],
  ["M9", 468.750, 69.000],
  ["M9", 468.750, 75.000],
  ["M9", 468.750, 81.000],
  ["M9", 473.750, 69.000],
  ["M9", 473.750, 75.000],
  ["M9", 473.750, 81.000],
  ["M9", 478.750, 69.000],
  ["M9", 478.750, 75.000],
  ["M9", 478.750, 81.000],
  ["M9", 568.750, 69.000],
  ["M9", 568.750, 75.000],
  ["M9", 568.750, 81.000],
  ["M9", 573.750, 69.000],
  ["M9", 573.750, 75.000],
  ["M9", 573.750, 81.000],
  ["M9", 578.750, 69.000],
  ["M9", 578.750, 75.000],
  ["M9", 578.750, 81.000],
  ["M9", 668.750, 69.000],
  ["M9", 668.750, 75.000],
  ["M9", 668.750, 81.000],
  ["M9", 673.750, 69.000],
  ["M9", 673.750, 75.000],
  ["M9", 673.750, 81.000],
  ["M9", 678.750, 69.000],
  ["M9", 678.750, 75.000],
  ["M9", 678.750, 81.000],
  ["M9", 768.750, 69.000],
  ["M9", 768.750, 75.000],
  ["M9", 768.750, 81.000],
  ["M9", 773.750, 69.000],
  ["M9", 773.750, 75.000],
  ["M9", 773.750, 81.000],
  ["M9", 778.750, 69.000],
  ["M9", 778.750, 75.000],
  ["M9", 778.750, 81.000],
  ["M9", 868.750, 69.000],
  ["M9", 868.750, 75.000],
  ["M9", 868.750, 81.000],
  ["M9", 873.750, 69.000],
  ["M9", 873.750, 75.000],
  ["M9", 873.750, 81.000],
  ["M9", 878.750, 69.000],
  ["M9", 878.750, 75.000],
  ["M9", 878.750, 81.000],
  ["M9", 968.750, 69.000],
  ["M9", 968.750, 75.000],
  ["M9", 968.750, 81.000],
  ["M9", 973.750, 69.000],
  ["M9", 973.750, 75.000],
  ["M9", 973.750, 81.000],
  ["M9", 978.750, 69.000],
  ["M9", 978.750, 75.000],
  ["M9", 978.750, 81.000],
  ["M9", 1068.750, 69.000],
  ["M9", 1068.750, 75.000],
  ["M9", 1068.750, 81.000],
  ["M9", 1073.750, 69.000],
  ["M9", 1073.750, 75.000],
  ["M9", 1073.750, 81.000],
  ["M9", 1078.750, 69.000],
  ["M9", 1078.750, 75.000],
  ["M9", 1078.750, 81.000],
]
sources.VSS = [
  ["M9", 71.250, 19.000],
  ["M9", 71.250, 25.000],
  ["M9", 71.250, 31.000],
  ["M9", 76.250, 19.000],
  ["M9", 76.250, 25.000],
  ["M9", 76.250, 31.000],
  ["M9", 81.250, 19.000],
  ["M9", 81.250, 25.000],
  ["M9", 81.250, 31.000],
  ["M9", 171.250, 19.000],
  ["M9", 171.250, 25.000],
  ["M9", 171.250, 31.000],
  ["M9", 176.250, 19.000],
  ["M9", 176.250, 25.000],
  ["M9", 176.250, 31.000],
  ["M9", 181.250, 19.000],
  ["M9", 181.250, 25.000],
  ["M9", 181.250, 31.000],
  ["M9", 271.250, 19.000],
  ["M9", 271.250, 25.000],
  ["M9", 271.250, 31.000],
  ["M9", 276.250, 19.000],
  ["M9", 276.250, 25.000],
  ["M9", 276.250, 31.000],
  ["M9", 281.250, 19.000],
  ["M9", 281.250, 25.000],
  ["M9", 281.250, 31.000],
  ["M9", 371.250, 19.000],
  ["M9", 371.250, 25.000],
  ["M9", 371.250, 31.000],
  ["M9", 376.250, 19.000],
  ["M9", 376.250, 25.000],
  ["M9", 376.250, 31.000],
  ["M9", 381.250, 19.000],
  ["M9", 381.250, 25.000],
  ["M9", 381.250, 31.000],
  ["M9", 471.250, 19.000],
  ["M9", 471.250, 25.000],
  ["M9", 471.250, 31.000],
  ["M9", 476.250, 19.000],
  ["M9", 476.250, 25.000],
  ["M9", 476.250, 31.000],
  ["M9", 481.250, 19.000],
  ["M9", 481.250, 25.000],
  ["M9", 481.250, 31.000],
  ["M9", 571.250, 19.000],
  ["M9", 571.250, 25.000],
  ["M9", 571.250, 31.000],
  ["M9", 576.250, 19.000],
  ["M9", 576.250, 25.000],
  ["M9", 576.250, 31.000],
  ["M9", 581.250, 19.000],
  ["M9", 581.250, 25.000],
  ["M9", 581.250, 31.000],
  ["M9", 671.250, 19.000],
  ["M9", 671.250, 25.000],
  ["M9", 671.250, 31.000],
  ["M9", 676.250, 19.000],
  ["M9", 676.250, 25.000],
  ["M9", 676.250, 31.000],
  ["M9", 681.250, 19.000],
  ["M9", 681.250, 25.000],
  ["M9", 681.250, 31.000],
  ["M9", 771.250, 19.000],
  ["M9", 771.250, 25.000],
  ["M9", 771.250, 31.000],
  ["M9", 776.250, 19.000],
  ["M9", 776.250, 25.000],
  ["M9", 776.250, 31.000],
  ["M9", 781.250, 19.000],
  ["M9", 781.250, 25.000],
  ["M9", 781.250, 31.000],
  ["M9", 871.250, 19.000],
  ["M9", 871.250, 25.000],
  ["M9", 871.250, 31.000],
  ["M9", 876.250, 19.000],
  ["M9", 876.250, 25.000],
  ["M9", 876.250, 31.000],
  ["M9", 881.250, 19.000],
  ["M9", 881.250, 25.000],
  ["M9", 881.250, 31.000],
  ["M9", 971.250, 19.000],
  ["M9", 971.250, 25.000],
  ["M9", 971.250, 31.000],
  ["M9", 976.250, 19.000],
  ["M9", 976.250, 25.000],
  ["M9", 976.250, 31.000],
  ["M9", 981.250, 19.000],
  ["M9", 981.250, 25.000],
  ["M9", 981.250, 31.000],
  ["M9", 1071.250, 19.000],
  ["M9", 1071.250, 25.000],
  ["M9", 1071.250, 31.000],
  ["M9", 1076.250, 19.000],
  ["M9", 1076.250, 25.000],
  ["M9", 1076.250, 31.000],
  ["M9", 1081.250, 19.000],
  ["M9", 1081.250, 25.000],
  ["M9", 1081.250, 31.000],
  ["M9", 21.250, 69.000],
  ["M9", 21.250, 75.000],
  ["M9", 21.250, 81.000],
  ["M9", 26.250, 69.000],
  ["M9", 26.250, 75.000],
  ["M9", 26.250, 81.000],
  ["M9", 31.250, 69.000],
  ["M9", 31.250, 75.000],
  ["M9", 31.250, 81.000],
  ["M9", 121.250, 69.000],
  ["M9", 121.250, 75.000],
  ["M9", 121.250, 81.000],
  ["M9", 126.250, 69.000],
  ["M9", 126.250, 75.000],
  ["M9", 126.250, 81.000],
  ["M9", 131.250, 69.000],
  ["M9", 131.250, 75.000],
  ["M9", 131.250, 81.000],
  ["M9", 221.250, 69.000],
  ["M9", 221.250, 75.000],
  ["M9", 221.250, 81.000],
  ["M9", 226.250, 69.000],
  ["M9", 226.250, 75.000],
  ["M9", 226.250, 81.000],
  ["M9", 231.250, 69.000],
  ["M9", 231.250, 75.000],
  ["M9", 231.250, 81.000],
  ["M9", 321.250, 69.000],
  ["M9", 321.250, 75.000],
  ["M9", 321.250, 81.000],
  ["M9", 326.250, 69.000],
  ["M9", 326.250, 75.000],
  ["M9", 326.250, 81.000],
  ["M9", 331.250, 69.000],
  ["M9", 331.250, 75.000],
  ["M9", 331.250, 81.000],
  ["M9", 421.250, 69.000],
  ["M9", 421.250, 75.000],
  ["M9", 421.250, 81.000],
  ["M9", 426.250, 69.000],
  ["M9", 426.250, 75.000],
  ["M9", 426.250, 81.000],
  ["M9", 431.250, 69.000],
  ["M9", 431.250, 75.000],
  ["M9", 431.250, 81.000],
  ["M9", 521.250, 69.000],
  ["M9", 521.250, 75.000],
  ["M9", 521.250, 81.000],
  ["M9", 526.250, 69.000],
  ["M9", 526.250, 75.000],
  ["M9", 526.250, 81.000],
  ["M9", 531.250, 69.000],
  ["M9", 531.250, 75.000],
  ["M9", 531.250, 81.000],
  ["M9", 621.250, 69.000],
  ["M9", 621.250, 75.000],
  ["M9", 621.250, 81.000],
  ["M9", 626.250, 69.000],
  ["M9", 626.250, 75.000],
  ["M9", 626.250, 81.000],
  ["M9", 631.250, 69.000],
  ["M9", 631.250, 75.000],
  ["M9", 631.250, 81.000],
  ["M9", 721.250, 69.000],
  ["M9", 721.250, 75.000],
  ["M9", 721.250, 81.000],
  ["M9", 726.250, 69.000],
  ["M9", 726.250, 75.000],
  ["M9", 726.250, 81.000],
  ["M9", 731.250, 69.000],
  ["M9", 731.250, 75.000],
  ["M9", 731.250, 81.000],
  ["M9", 821.250, 69.000],
  ["M9", 821.250, 75.000],
  ["M9", 821.250, 81.000],
  ["M9", 826.250, 69.000],
  ["M9", 826.250, 75.000],
  ["M9", 826.250, 81.000],
  ["M9", 831.250, 69.000],
  ["M9", 831.250, 75.000],
  ["M9", 831.250, 81.000],
  ["M9", 921.250, 69.000],
  ["M9", 921.250, 75.000],
  ["M9", 921.250, 81.000],
  ["M9", 926.250, 69.000],
  ["M9", 926.250, 75.000],
  ["M9", 926.250, 81.000],
  ["M9", 931.250, 69.000],
  ["M9", 931.250, 75.000],
  ["M9", 931.250, 81.000],
  ["M9", 1021.250, 69.000],
  ["M9", 1021.250, 75.000],
  ["M9", 1021.250, 81.000],
  ["M9", 1026.250, 69.000],
  ["M9", 1026.250, 75.000],
  ["M9", 1026.250, 81.000],
  ["M9", 1031.250, 69.000],
  ["M9", 1031.250, 75.000],
  ["M9", 1031.250, 81.000],
  ["M9", 1121.250, 69.000],
  ["M9", 1121.250, 75.000],
  ["M9", 1121.250, 81.000],
  ["M9", 1126.250, 69.000],
  ["M9", 1126.250, 75.000],
  ["M9", 1126.250, 81.000],
  ["M9", 1131.250, 69.000],
  ["M9", 1131.250, 75.000],
  ["M9", 1131.250, 81.000],
]
