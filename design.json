{
  "top": "imm",
  "files": [
    "rtl/imm_code_pkg.sv",
    "rtl/imm_sync.sv",
    "rtl/imm_reset_sync.sv",
    "rtl/imm_clock_gate.sv",
    "rtl/imm_sram_256x128.sv",
    "rtl/imm_sram_64x256.sv",
    "rtl/imm_sram_256x32.sv",
    "rtl/imm_rf_128x64.sv",
    "rtl/imm_rf_64x64.sv",
    "rtl/imm_regs_counter.sv",
    "rtl/imm_tap_framing.sv",
    "rtl/imm_stress.sv",
    "rtl/imm_capture.sv",
    "rtl/imm_rotator.sv",
    "rtl/imm_decoder_lane.sv",
    "rtl/imm_decoder_schedule.sv",
    "rtl/imm_decoder_control.sv",
    "rtl/imm_decoder.sv",
    "rtl/imm_syndrome.sv",
    "rtl/imm_histogram.sv",
    "rtl/imm_regs.sv",
    "rtl/imm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imm_tb",
    "files": [
      "tb/imm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=slots",
      "+test=tap_errors",
      "+test=clear",
      "+test=axi",
      "+test=saturation",
      "+test=termination"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/imm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/imm_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_iteration_at_64_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "T. Mohsenin and B. Baas, Trends and Challenges in LDPC Hardware Decoders"
    ]
  }
}
