{
  "top": "imp_top",
  "files": [
    "rtl/imp_sync.sv",
    "rtl/imp_clock_gate.sv",
    "rtl/imp_clock_mux.sv",
    "rtl/imp_reset_sync.sv",
    "rtl/imp_sram_1rw.sv",
    "rtl/imp_sram_2p.sv",
    "rtl/imp_ingress.sv",
    "rtl/imp_transcoder.sv",
    "rtl/imp_flow_buffer.sv",
    "rtl/imp_pool.sv",
    "rtl/imp_scheduler.sv",
    "rtl/imp_frame_builder.sv",
    "rtl/imp_server_fifo.sv",
    "rtl/imp_engine_config.sv",
    "rtl/imp_engine.sv",
    "rtl/imp_ahb_slave.sv",
    "rtl/imp_config_bridge.sv",
    "rtl/imp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.64,     "target_ns": 0.64},
    {"port": "clk_otn",  "period_ns": 1.142857, "target_ns": 1.142857},
    {"port": "clk_fab",  "period_ns": 2.0,      "target_ns": 2.0},
    {"port": "clk_scan", "period_ns": 5.0,      "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_otn_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "imp_tb",
    "files": [
      "tb/imp_tb_pkg.sv",
      "tb/imp_ref_model.sv",
      "tb/imp_tick_model.sv",
      "tb/imp_scoreboard.sv",
      "tb/imp_traffic.sv",
      "tb/imp_tb.sv"
    ],
    "inc": ["tb"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=idles",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_otn",
      "+test=reset_fab",
      "+test=ahb",
      "+test=backpressure",
      "+test=ppm",
      "+test=samebank",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/imp_ref_model.sv",
  "macros": [
    {"name": "fakeram7_256x256",  "model": "models/fakeram7_256x256.v"},
    {"name": "fakeram7_256x34",   "model": "models/fakeram7_256x34.v"},
    {"name": "fakeram7_256x32",   "model": "models/fakeram7_256x32.v"},
    {"name": "fakeram7_128x64",   "model": "models/fakeram7_128x64.v"},
    {"name": "fakeregfile_64x64", "model": "models/fakeregfile_64x64.v"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_client_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
