{
  "top": "tsa_ingress",
  "files": [
    "rtl/tsa_clock_gate.v", "rtl/tsa_sram_2p512x32.v", "rtl/tsa_ig_crc32.v", "rtl/tsa_ig_receive.v",
    "rtl/tsa_ig_checker.v", "rtl/tsa_ig_framer.v", "rtl/tsa_ig_map_table.v", "rtl/tsa_ig_config.v",
    "rtl/tsa_ig_queue_write.v",
    "rtl/tsa_ig_desc_fifo.v", "rtl/tsa_ig_request.v", "rtl/tsa_ig_burst_read.v", "rtl/tsa_ingress.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tsa_tb",
    "files": [
      "rtl/tsa_sync2.v", "rtl/tsa_reset_sync.v", "rtl/tsa_match_age.v", "rtl/tsa_match_pick.v",
      "rtl/tsa_match_reserve.v", "rtl/tsa_matcher.v", "rtl/tsa_crossbar.v", "rtl/tsa_egress.v",
      "rtl/tsa_config.v", "rtl/tsa_apb_bridge.v", "rtl/tsa_reset_dist.v", "rtl/tsa_snapshot.v",
      "rtl/canary_tsa.v", "tb/tsa_tb_pkg.sv", "tb/tsa_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_ingress0",
    "plusargs": [
      "+test=normal", "+test=workload", "+test=reset_core", "+test=reset_apb", "+test=reset_crc",
      "+test=queue_full",
      "+test=discards", "+test=snapshot", "+test=mapwrite", "+test=backtoback", "+test=review2",
      "+test=normal +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsa_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/tsa_ingress.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
