{
  "top": "che",
  "files": [
    "build/eco/src/rtl/che_sync.sv",
    "build/eco/src/rtl/che_reset_sync.sv",
    "build/eco/src/rtl/che_clock_gate.sv",
    "build/eco/src/rtl/che_sram_256x64.sv",
    "build/eco/src/rtl/che_regbank.sv",
    "build/eco/src/rtl/che_config_cdc.sv",
    "build/eco/src/rtl/che_row_plan.sv",
    "build/eco/src/rtl/che_row_stream.sv",
    "build/eco/src/rtl/che_sequencer.sv",
    "build/eco/src/rtl/che_sample_mem.sv",
    "build/eco/src/rtl/che_lane.sv",
    "build/eco/src/rtl/che_slicer.sv",
    "build/eco/src/rtl/che_booth_digits.sv",
    "build/eco/src/rtl/che_booth_rows.sv",
    "build/eco/src/rtl/che_csa_tree.sv",
    "build/eco/src/rtl/che_div_step.sv",
    "build/eco/src/rtl/che_recip.sv",
    "build/eco/src/rtl/che_reestimator.sv",
    "build/eco/src/rtl/che_coef_gen.sv",
    "build/eco/src/rtl/che_egress.sv",
    "build/eco/src/rtl/che.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "che_tb",
    "files": ["build/eco/src/tb/che_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=latency", "+test=orders", "+test=mixed", "+test=rates",
      "+test=backpressure", "+test=config", "+test=threshold", "+test=ahb",
      "+test=reset_core", "+test=reset_host", "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/che_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["build/eco/src/constraints/che.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
