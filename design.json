{
  "top": "blumenau_spec",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/spram_256x32.sv",
    "rtl/tpram_256x32.sv",
    "rtl/ddc.sv",
    "rtl/frame_writer.sv",
    "rtl/frame_scheduler.sv",
    "rtl/crossbar.sv",
    "rtl/fft_engine.sv",
    "rtl/power_unit.sv",
    "rtl/accumulator_bank.sv",
    "rtl/stream_output.sv",
    "rtl/config_regs.sv",
    "rtl/blumenau_spec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "cfg_clk", "period_ns": 15.0, "target_ns": 15.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "blumenau_spec_tb",
    "files": ["tb/spectrometer_model_pkg.sv", "tb/blumenau_spec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=model",
      "+test=workload +seed=1",
      "+test=rebin8",
      "+test=decim16_256",
      "+test=mix256",
      "+test=first_frame",
      "+test=buffer_share",
      "+test=backpressure",
      "+test=reconfigure",
      "+test=resets,bus_resets +seed=3",
      "+test=corners +seed=4",
      "+test=deadline +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spectrometer.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
