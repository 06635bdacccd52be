{
  "top": "mythen_gdc",
  "files": [
    "rtl/gdc_sync.sv",
    "rtl/gdc_clock_gate.sv",
    "rtl/gdc_sram_2p64x64.sv",
    "rtl/gdc_sram_sp256x64.sv",
    "rtl/gdc_beat_delay.sv",
    "rtl/gdc_bicubic_lane.sv",
    "rtl/gdc_cg_mesh.sv",
    "rtl/gdc_cg_planner.sv",
    "rtl/gdc_cg_walk.sv",
    "rtl/gdc_cg_window.sv",
    "rtl/gdc_coord_gen.sv",
    "rtl/gdc_fit.sv",
    "rtl/gdc_fit_divider.sv",
    "rtl/gdc_fit_multiplier.sv",
    "rtl/gdc_fit_shifter.sv",
    "rtl/gdc_ingress.sv",
    "rtl/gdc_phase_rom.sv",
    "rtl/gdc_pixel_out.sv",
    "rtl/gdc_refill.sv",
    "rtl/gdc_tc_fill.sv",
    "rtl/gdc_tc_select.sv",
    "rtl/gdc_tile_cache.sv",
    "rtl/gdc_vertex_table.sv",
    "rtl/mythen_gdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "defines": {
    "GDC_LANES": 2
  },
  "bench": {
    "top": "mythen_gdc_tb",
    "files": [
      "tb/gdc_tb_axi_memory.sv",
      "tb/gdc_tb_axi_monitor.sv",
      "tb/gdc_tb_port_monitor.sv",
      "tb/mythen_gdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mirror",
      "+test=fit_only",
      "+test=idle",
      "+test=largest",
      "+test=malformed",
      "+test=outside",
      "+test=tall",
      "+test=backpressure +seed=7",
      "+test=core_reset +seed=2",
      "+test=fabric_reset +seed=3",
      "+test=axi_error +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gdc_model/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}