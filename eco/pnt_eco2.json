{
  "top": "pnt",
  "files": [
    "build/eco2/src/rtl/pnt_pkg.sv",
    "build/eco2/src/rtl/pnt.sv",
    "build/eco2/src/rtl/pnt_apb.sv",
    "build/eco2/src/rtl/pnt_basis.sv",
    "build/eco2/src/rtl/pnt_buffers.sv",
    "build/eco2/src/rtl/pnt_clock_gate.sv",
    "build/eco2/src/rtl/pnt_cordic.sv",
    "build/eco2/src/rtl/pnt_derot1.sv",
    "build/eco2/src/rtl/pnt_derotator.sv",
    "build/eco2/src/rtl/pnt_detector.sv",
    "build/eco2/src/rtl/pnt_input.sv",
    "build/eco2/src/rtl/pnt_log.sv",
    "build/eco2/src/rtl/pnt_pass2.sv",
    "build/eco2/src/rtl/pnt_phase_error.sv",
    "build/eco2/src/rtl/pnt_phase_ramp.sv",
    "build/eco2/src/rtl/pnt_phase_rebuild.sv",
    "build/eco2/src/rtl/pnt_pilot.sv",
    "build/eco2/src/rtl/pnt_projection.sv",
    "build/eco2/src/rtl/pnt_regfile_64x64.sv",
    "build/eco2/src/rtl/pnt_reset_ctrl.sv",
    "build/eco2/src/rtl/pnt_reset_sync.sv",
    "build/eco2/src/rtl/pnt_sequencer.sv",
    "build/eco2/src/rtl/pnt_sincos.sv",
    "build/eco2/src/rtl/pnt_sine_table.sv",
    "build/eco2/src/rtl/pnt_sram_256x64.sv",
    "build/eco2/src/rtl/pnt_sync.sv",
    "build/eco2/src/rtl/pnt_tie_high.sv",
    "build/eco2/src/rtl/pnt_tie_low.sv",
    "build/eco2/src/rtl/pnt_tx_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnt_tb",
    "files": [
      "build/eco2/src/tb/pnt_tb.sv"
    ],
    "inc": [
      "build/eco2/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pass1_qpsk",
      "+test=pass1_qam16",
      "+test=idle_apb",
      "+test=mode_change",
      "+test=latency",
      "+test=errors",
      "+test=log",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pnt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pnt_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
