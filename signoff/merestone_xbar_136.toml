include = "signoff/merestone_xbar.limits.toml"
name = "merestone_xbar-136"
design = "build/grade136/src/design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 3

[vars]
layout = "build/grade136/flow"

[files]
synth = "build/grade136/synth/merestone_xbar.v"
def = "$layout/6_1_eco.def"
gds = "$layout/6_1_eco.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 136.08 MHz grade is a new layout that drops into the chip in place of release 1.0: its die, pins and pin order are release 1.0's, its placement, clock trees and routing are its own"

[[goal]]
figure = "period_ns"
max = 7.349

[[goal]]
figure = "bench_egress_gbps"
min = 31.02

[[mode]]
name = "func"
sdc = ["grade136/constraints/merestone_xbar.func.sdc"]

[[mode]]
name = "scan"
sdc = ["grade136/constraints/merestone_xbar.scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the axi_clk registers to the clk registers"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register or table entry is wider than 16 bits, and the upper write data bits are ignored as the interface specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

