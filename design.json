{
  "top": "rate_transcoder",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/staging_ram_payload.sv",
    "rtl/staging_ram_side.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_lane.sv",
    "rtl/sb_transcoder.sv",
    "rtl/staging.sv",
    "rtl/gmp_mapper.sv",
    "rtl/switch_sequencer.sv",
    "rtl/port_path.sv",
    "rtl/port_counters.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge_bus.sv",
    "rtl/reg_bridge_core.sv",
    "rtl/reg_file.sv",
    "rtl/rate_transcoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_fclk0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_fclk1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_fclk2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "rx_fclk3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": true},
    {"port": "rx_rst_n1", "active": "low", "sync": true},
    {"port": "rx_rst_n2", "active": "low", "sync": true},
    {"port": "rx_rst_n3", "active": "low", "sync": true},
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rate_transcoder_tb",
    "files": [
      "tb/rate_transcoder_model.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_64x21.sv",
      "tb/ahb_master.sv",
      "tb/ahb_wait_slave.sv",
      "tb/rate_transcoder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed_rates",
      "+test=rate_change",
      "+test=resets",
      "+test=stopped_clock",
      "+test=command_busy",
      "+test=bus_corners",
      "+test=errors",
      "+test=drop_reset",
      "+test=full_rate",
      "+test=ppm",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rate_transcoder_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_port_cycles_per_sb", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
