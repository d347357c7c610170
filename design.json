{
  "top": "durazno_chip",
  "files": [
    "rtl/durazno_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/bank_1024x64.sv",
    "rtl/bank_256x64.sv",
    "rtl/bank_256x32.sv",
    "rtl/crossbar.sv",
    "rtl/sample_port.sv",
    "rtl/oscillator_tangent.sv",
    "rtl/correlator_engine.sv",
    "rtl/loop_engine.sv",
    "rtl/attitude_program.sv",
    "rtl/attitude_engine.sv",
    "rtl/host_port.sv",
    "rtl/durazno_core.sv",
    "rtl/durazno_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "smp_clk",
      "period_ns": 122.0703125,
      "target_ns": 122.0703125
    },
    {
      "port": "spi_sck",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "durazno_tb",
    "files": [
      "tb/durazno_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=spi_irq_pps",
      "+test=pps_edge",
      "+test=epoch_len",
      "+test=filter",
      "+test=slot_control",
      "+test=smoke",
      "+test=test_mode",
      "+test=full_length",
      "+test=baseline"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/durazno/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/durazno_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
