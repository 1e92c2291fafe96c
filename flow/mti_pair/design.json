{
  "top": "mti_pair",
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
    "rtl/mti.sv",
    "rtl/mti_pair.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "macros": ["mti"],
  "platform": "asap7"
}
