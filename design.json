{
  "top": "monsaraz",
  "files": [
    "rtl/crg_sync2.sv",
    "rtl/crg_reset_sync.sv",
    "rtl/crg_clock_gate.sv",
    "rtl/crg_clock_mux.sv",
    "rtl/mbist_collar.sv",
    "rtl/vin_event.sv",
    "rtl/dec_pixel.sv",
    "rtl/dec_solver.sv",
    "rtl/dec_stats.sv",
    "rtl/dith_lane.sv",
    "rtl/dith_sched.sv",
    "rtl/dith_check.sv",
    "rtl/ififo_sram.sv",
    "rtl/dith_ebuf_sram.sv",
    "rtl/band_sram.sv",
    "rtl/crg_unit.sv",
    "rtl/vin_unit.sv",
    "rtl/ififo_unit.sv",
    "rtl/dec_unit.sv",
    "rtl/dith_unit.sv",
    "rtl/xpose_unit.sv",
    "rtl/band_unit.sv",
    "rtl/bpout_unit.sv",
    "rtl/spi_unit.sv",
    "rtl/regs_unit.sv",
    "rtl/mbist_unit.sv",
    "rtl/tap_revision.sv",
    "rtl/tap_unit.sv",
    "rtl/bsc_observe.sv",
    "rtl/bsc_input.sv",
    "rtl/bsc_output.sv",
    "rtl/bsc_control.sv",
    "rtl/bsr_ring.sv",
    "rtl/fsc_core.sv",
    "rtl/monsaraz.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "vid_clk", "period_ns": 26.936, "target_ns": 26.936},
    {"port": "tck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "monsaraz_tb",
    "files": ["model/fsc_model_pkg.sv", "tb/fsc_scoreboard_pkg.sv", "tb/monsaraz_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=resets",
      "+test=ready +seed=1",
      "+test=ready +seed=2",
      "+test=backlog",
      "+test=sizes",
      "+test=saturation",
      "+test=spi",
      "+test=tap",
      "+test=sample",
      "+test=extest"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsc_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/monsaraz_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
