include = "signoff/merestone_xbar.limits.toml"
name = "merestone_xbar-eco"
design = "build/eco/src/design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 3

[vars]
layout = "build/eco/flow"

[files]
synth = "build/eco/synth/merestone_xbar.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the output-enable ECO adds cells and wires to the routed release 1.0 layout and moves none of its cells"

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[fault]]
patch = "tests/faults/eco/mask_not_applied.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/unmasked_empty_test.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/axi_reset_clears_enable.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/merestone_xbar.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/merestone_xbar.scan.sdc"]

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
reason = "scan chains are stitched by location after the first global placement, and the ECO stitches its new registers into them"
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

