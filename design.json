{
  "top": "pec",
  "files": [
    "rtl/pec_reset_sync.sv",
    "rtl/pec_clock_mux.sv",
    "rtl/pec_clock_gate.sv",
    "rtl/pec_sram_256x32.sv",
    "rtl/pec_sram_64x28.sv",
    "rtl/pec_stream_rx.sv",
    "rtl/pec_unpack.sv",
    "rtl/pec_farrow_coef.sv",
    "rtl/pec_config.sv",
    "rtl/pec_tx_control.sv",
    "rtl/pec_horner.sv",
    "rtl/pec_phase_step.sv",
    "rtl/pec_amplitude.sv",
    "rtl/pec_width_map.sv",
    "rtl/pec_edge_compose.sv",
    "rtl/pec_inl_correct.sv",
    "rtl/pec_lane.sv",
    "rtl/pec_output.sv",
    "rtl/pec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "clk_dfe", "period_ns": 1.6276, "target_ns": 1.6276},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_dfe_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pec_tb",
    "files": ["tb/pec_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/10fs",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=wrap",
      "+test=extreme",
      "+test=inl",
      "+test=step_products",
      "+test=transmit",
      "+test=reset_core",
      "+test=reset_dfe",
      "+test=reset_both",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pec_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pec_func.sdc", "constraints/pec_shift.sdc"]},
  "goal": {"figure": "bench_mpulse_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multi-ported memories: LVT and XOR approaches (slides), section on 1W/nR replicated BRAMs"]}
}
