{
  "top": "mti",
  "files": [
    "rtl/mti_pkg.sv",
    "rtl/mti_tile_pkg.sv",
    "rtl/mti_fp_unpack.sv",
    "rtl/mti_fp_csa.sv",
    "rtl/mti_fp_multiplier.sv",
    "rtl/mti_fp_lzc.sv",
    "rtl/mti_fp_adder.sv",
    "rtl/mti_fp_normalize.sv",
    "rtl/mti_fp_round.sv",
    "rtl/mti_fma_unit.sv",
    "rtl/mti_dot_unit.sv",
    "rtl/mti_clock_gate.sv",
    "rtl/mti_tile_hit.sv",
    "rtl/mti_tile_datapath.sv",
    "rtl/mti_tile.sv",
    "rtl/mti_sync.sv",
    "rtl/mti_reset_sync.sv",
    "rtl/mti_sram_256x64.sv",
    "rtl/mti_sram_64x256.sv",
    "rtl/mti_vertex_buffer.sv",
    "rtl/mti_ray_buffer.sv",
    "rtl/mti_fill_path.sv",
    "rtl/mti_dispatcher.sv",
    "rtl/mti_result_collector.sv",
    "rtl/mti_counters.sv",
    "rtl/mti_ahb_slave.sv",
    "rtl/mti.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "mti_tb",
    "files": ["tb/mti_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=corner",
      "+test=backpressure",
      "+test=stall_release",
      "+test=fill_traffic",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mti_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "mti_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/mti/config.mk", "sdc": ["constraints/mti.sdc"]},
  "goal": {"figure": "bench_tests_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
