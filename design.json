{
  "top": "mythen_gdc",
  "files": [
    "rtl/gdc_sync.sv",
    "rtl/gdc_clock_gate.sv",
    "rtl/gdc_sram_2p64x64.sv",
    "rtl/gdc_sram_sp256x64.sv",
    "rtl/gdc_ingress.sv",
    "rtl/gdc_fit.sv",
    "rtl/gdc_vertex_table.sv",
    "rtl/gdc_coord_gen.sv",
    "rtl/gdc_tile_cache.sv",
    "rtl/gdc_refill.sv",
    "rtl/gdc_phase_rom.sv",
    "rtl/gdc_bicubic_lane.sv",
    "rtl/gdc_pixel_out.sv",
    "rtl/mythen_gdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "mythen_gdc_tb",
    "files": ["tb/mythen_gdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gdc_model/__init__.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
