{
  "top": "pnt",
  "files": [
    "rtl/pnt_pkg.sv",
    "rtl/pnt.sv",
    "rtl/pnt_apb.sv",
    "rtl/pnt_basis.sv",
    "rtl/pnt_buffers.sv",
    "rtl/pnt_clock_gate.sv",
    "rtl/pnt_cordic.sv",
    "rtl/pnt_derot1.sv",
    "rtl/pnt_derotator.sv",
    "rtl/pnt_detector.sv",
    "rtl/pnt_input.sv",
    "rtl/pnt_log.sv",
    "rtl/pnt_pass2.sv",
    "rtl/pnt_phase_error.sv",
    "rtl/pnt_phase_ramp.sv",
    "rtl/pnt_phase_rebuild.sv",
    "rtl/pnt_pilot.sv",
    "rtl/pnt_projection.sv",
    "rtl/pnt_regfile_64x64.sv",
    "rtl/pnt_reset_ctrl.sv",
    "rtl/pnt_reset_sync.sv",
    "rtl/pnt_sequencer.sv",
    "rtl/pnt_sincos.sv",
    "rtl/pnt_sine_table.sv",
    "rtl/pnt_sram_256x64.sv",
    "rtl/pnt_sync.sv",
    "rtl/pnt_tie_high.sv",
    "rtl/pnt_tie_low.sv",
    "rtl/pnt_tx_pipe.sv"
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
      "tb/pnt_tb.sv"
    ],
    "inc": [],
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
