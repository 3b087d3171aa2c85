# Speed grades of pnt

# Core period and budgets outside the block, in ps. The core ports keep their
# share of the period from grade to grade, and the scan ports take half of the
# period, the largest functional budget. The transmit stages' clocks lead and
# trail the mean register arrival by the offsets below, which must stay inside
# sign-off's window for port registers (5% of the period). After detailed
# placement, the combinational cells of every path with less setup slack than
# slvt_margin go to SLVT; 0 leaves every cell at its synthesized threshold.
set grade_table {
  pnt {
    core_period 909
    rx_input 360
    eq_output 410
    dec_input 455
    tx_input 455
    tx_output 455
    scan_budget 455
    tx_first_lead 35
    tx_second_lag 20
    tx_offset_limit 42
    slvt_margin 0
  }
  pnt_1200 {
    core_period 833
    rx_input 330
    eq_output 376
    dec_input 417
    tx_input 417
    tx_output 417
    scan_budget 417
    tx_first_lead 32
    tx_second_lag 18
    tx_offset_limit 38
    slvt_margin 10
  }
}

# Select the grade that PNT_GRADE names, the 1.1 GHz block when it is unset
set grade_name pnt
if {[info exists ::env(PNT_GRADE)] && $::env(PNT_GRADE) ne ""} {
  set grade_name $::env(PNT_GRADE)
}
if {![dict exists $grade_table $grade_name]} {
  error "speed grade $grade_name is not in constraints/pnt_grades.tcl"
}
array set grade [dict get $grade_table $grade_name]
