{
  "top": "che",
  "files": [
    "rtl/che_sync.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_sram_256x64.sv",
    "rtl/che_regbank.sv",
    "rtl/che_config_cdc.sv",
    "rtl/che_row_plan.sv",
    "rtl/che_row_stream.sv",
    "rtl/che_sequencer.sv",
    "rtl/che_sample_mem.sv",
    "rtl/che_lane.sv",
    "rtl/che_slicer.sv",
    "rtl/che_booth_digits.sv",
    "rtl/che_booth_rows.sv",
    "rtl/che_csa_tree.sv",
    "rtl/che_div_step.sv",
    "rtl/che_recip.sv",
    "rtl/che_reestimator.sv",
    "rtl/che_coef_gen.sv",
    "rtl/che_egress.sv",
    "rtl/che.sv"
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
    "files": ["tb/che_tb.sv"],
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
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/che.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
