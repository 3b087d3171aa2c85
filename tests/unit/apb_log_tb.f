rtl/pnt_pkg.sv
rtl/pnt_clock_gate.sv
rtl/pnt_sync.sv
rtl/pnt_reset_sync.sv
rtl/pnt_reset_ctrl.sv
rtl/pnt_regfile_64x64.sv
rtl/pnt_log.sv
rtl/pnt_tie_high.sv
rtl/pnt_tie_low.sv
rtl/pnt_apb.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeregfile_64x64.sv
tests/models/TIEHIx1_ASAP7_75t_R.sv
tests/models/TIELOx1_ASAP7_75t_R.sv
tests/unit/apb_log_tb.sv
