{
  "top": "oec_top",
  "files": [
    "rtl/oec_pkg.sv",
    "rtl/oec_sync.sv",
    "rtl/oec_reset_sync.sv",
    "rtl/oec_clock_gate.sv",
    "rtl/oec_iso_clamp.sv",
    "rtl/oec_sram_256x128.sv",
    "rtl/oec_sram_256x64.sv",
    "rtl/oec_hash.sv",
    "rtl/oec_act_in.sv",
    "rtl/oec_rx_align.sv",
    "rtl/oec_rpt_decode.sv",
    "rtl/oec_tx_build.sv",
    "rtl/oec_cpl_build.sv",
    "rtl/oec_symtab.sv",
    "rtl/oec_ring_node.sv",
    "rtl/oec_cfg_sync.sv",
    "rtl/oec_region_seq.sv",
    "rtl/oec_mbist.sv",
    "rtl/oec_config_ctrl.sv",
    "rtl/oec_control.sv",
    "rtl/oec_bank_lane.sv",
    "rtl/oec_bank_region.sv",
    "rtl/oec_issue.sv",
    "rtl/oec_read_mux.sv",
    "rtl/oec_window.sv",
    "rtl/oec_merge.sv",
    "rtl/oec_modify.sv",
    "rtl/oec_occupancy.sv",
    "rtl/oec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oec_tb",
    "files": [
      "tb/oec_model.sv",
      "tb/oec_scoreboard.sv",
      "tb/oec_act_driver.sv",
      "tb/oec_cpl_monitor.sv",
      "tb/oec_exchange.sv",
      "tb/oec_ring_master.sv",
      "tb/oec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pair8",
      "+test=pair4",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=power",
      "+test=review",
      "+test=backpressure",
      "+test=config +stuck_macro=u_symtab.u_ram_lo.u_macro +stuck_word=200 +stuck_bit=21 +stuck_value=0 +expect_fail=8",
      "+test=rxpack",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/oec_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/oec_top_period.sdc", "constraints/oec_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
