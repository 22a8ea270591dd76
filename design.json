{
  "top": "trs_top",
  "files": [
    "rtl/trs_clock_gate.sv",
    "rtl/trs_sync.sv",
    "rtl/trs_reset_sync.sv",
    "rtl/trs_sram.sv",
    "rtl/trs_channel.sv",
    "rtl/trs_cluster.sv",
    "rtl/trs_rx_stage.sv",
    "rtl/trs_tile.sv",
    "rtl/trs_csr_bridge.sv",
    "rtl/trs_csr.sv",
    "rtl/trs_sequencer.sv",
    "rtl/trs_reload.sv",
    "rtl/trs_table_port.sv",
    "rtl/trs_mbist.sv",
    "rtl/trs_spine.sv",
    "rtl/trs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 0.66667, "target_ns": 0.66667},
    {"port": "reg_clk", "period_ns": 5.0,     "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trs_tb",
    "files": [
      "sim/trs_sram_fault_pkg.sv",
      "sim/fakeram_256x128.sv",
      "model/trs_model_pkg.sv",
      "model/trs_model.sv",
      "model/trs_model_receive.sv",
      "model/trs_model_sequencer.sv",
      "model/trs_model_transmit.sv",
      "tb/trs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=reload_fire",
      "+test=interleave",
      "+test=cutoff",
      "+test=reset_reg",
      "+test=reset_clk",
      "+test=reset_both",
      "+test=bist",
      "+test=workload",
      "+test=elements",
      "+test=clear_crossing",
      "+test=clear_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model",
  "macros": ["fakeram_256x128", "trs_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/trs_top_func.sdc"]},
  "goal": {"figure": "reload_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
