{
  "top": "rrc_slice",
  "files": [
    "rtl/rrc_pkg.sv",
    "rtl/rrc_clock_gate.sv",
    "rtl/rrc_sram.sv",
    "rtl/rrc_lane.sv",
    "rtl/rrc_lane_array.sv",
    "rtl/rrc_bank_control.sv",
    "rtl/rrc_capture.sv",
    "rtl/rrc_disagreement.sv",
    "rtl/rrc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rrc_tb",
    "files": [
      "rtl/rrc_sync.sv",
      "rtl/rrc_reset_sync.sv",
      "rtl/rrc_spine.sv",
      "rtl/rrc_sequencer.sv",
      "rtl/rrc_weight_update.sv",
      "rtl/rrc_registers.sv",
      "rtl/rrc_top.sv",
      "tb/rrc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rrc_slice/config.mk", "sdc": ["constraints/rrc_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
