{
  "top": "rrc_top",
  "files": [
    "rtl/rrc_pkg.sv",
    "rtl/rrc_clock_gate.sv",
    "rtl/rrc_sync.sv",
    "rtl/rrc_reset_sync.sv",
    "rtl/rrc_sram.sv",
    "rtl/rrc_lane.sv",
    "rtl/rrc_lane_array.sv",
    "rtl/rrc_bank_control.sv",
    "rtl/rrc_capture.sv",
    "rtl/rrc_disagreement.sv",
    "rtl/rrc_slice.sv",
    "rtl/rrc_spine.sv",
    "rtl/rrc_sequencer.sv",
    "rtl/rrc_weight_update.sv",
    "rtl/rrc_registers.sv",
    "rtl/rrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrc_tb",
    "files": [
      "tb/rrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=retry",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3",
      "+test=core_reset +seed=4",
      "+test=config_reset +seed=5",
      "+test=commands",
      "+test=registers",
      "+test=first_retry +seed=6",
      "+test=weights"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrc_model.py",
  "macros": [
    "fakeram_256x64",
    "rrc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrc_top/config.mk",
    "sdc": [
      "constraints/rrc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "combine_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
