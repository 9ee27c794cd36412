{
  "top": "merestone_xbar",
  "files": [
    "rtl/merestone_pkg.sv",
    "rtl/reset_pipeline.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/slot_timer.sv",
    "rtl/ingress.sv",
    "rtl/route_table.sv",
    "rtl/input_queue.sv",
    "rtl/ring_stop.sv",
    "rtl/sram_port.sv",
    "rtl/crossbar.sv",
    "rtl/switch_core.sv",
    "rtl/egress.sv",
    "rtl/bypass_pipe.sv",
    "rtl/axi_slave.sv",
    "rtl/csr.sv",
    "rtl/merestone_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.349, "target_ns": 7.349},
    {"port": "axi_clk", "period_ns": 14.698, "target_ns": 14.698}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "merestone_xbar_tb",
    "files": ["tb/merestone_xbar_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency+contention", "+test=errors", "+test=axi+counter_clear", "+test=core_reset+reset_mid_traffic", "+test=axi_reset+output_enable", "+test=table_group+cell_slots", "+test=far_slot", "+test=scan_hold", "+test=short_reset", "+test=stuck_start", "+test=backlog_cut"]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference/switch_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "grade136/grade.mk", "sdc": ["grade136/constraints/merestone_xbar.func.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["On-Board B-ISDN Fast Packet Switching Architectures, Phase II"]}
}
