{
  "top": "tau_top",
  "files": [
    "rtl/tau_pkg.sv",
    "rtl/tau_clock_gate.sv",
    "rtl/tau_reset_sync.sv",
    "rtl/tau_sram_256x128.sv",
    "rtl/tau_seed_lane.sv",
    "rtl/tau_window.sv",
    "rtl/tau_cand_list.sv",
    "rtl/tau_cand_merge.sv",
    "rtl/tau_tile_ctrl.sv",
    "rtl/tau_tile.sv",
    "rtl/tau_feeder.sv",
    "rtl/tau_median.sv",
    "rtl/tau_event_buffer.sv",
    "rtl/tau_row_bus.sv",
    "rtl/tau_axi_regs.sv",
    "rtl/tau_cand_out.sv",
    "rtl/tau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.891, "target_ns": 0.891},
    {"port": "axi_clk", "period_ns": 1.782, "target_ns": 1.782}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tau_tb",
    "files": ["tests/bench/tau_tb.sv"],
    "inc": ["tests/bench"],
    "data": ["tests/cases/bench"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grids",
      "+test=malformed",
      "+test=axi_ready",
      "+test=axi_stall",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=config",
      "+test=early",
      "+test=commit",
      "+test=core_reset_commit",
      "+test=axi_withdraw"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_model.py",
  "macros": ["fakeram_256x128", "tau_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/tau_top_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
