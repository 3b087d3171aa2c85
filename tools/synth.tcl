# Synthesis of pnt

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR"
}
file mkdir $out_dir
set_thread_count 4

# Speed grade, which the constraints read again from PNT_GRADE
source constraints/pnt_grades.tcl
puts "synthesis: grade $grade_name, clk period $grade(core_period) ps"

# Read the slow corner, LVT first so that flops and clock gates come from it.
# The macros come last, since the first library sets the units.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
foreach library $libraries {
  read_liberty $library
}

# Record the libraries for the equivalence check
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# Bar the cells that the flow bars, and DFFHQx4 and DFFLQx4, which have no scan twin.
# Scan flops come in later by a swap, so none is mapped here. Sequential cells are
# LVT only, as the clock tree will be.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R ICG*_ASAP7_75t_R ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Read the RTL, package first, from PNT_RTL_DIR for a patched copy
set rtl_dir rtl
if {[info exists ::env(PNT_RTL_DIR)]} {
  set rtl_dir $::env(PNT_RTL_DIR)
}
set units [lsearch -all -inline -not [lsort [glob $rtl_dir/pnt_*.sv]] $rtl_dir/pnt_pkg.sv]
read_rtl -top pnt $rtl_dir/pnt_pkg.sv {*}$units $rtl_dir/pnt.sv

# Keep every register of the RTL and its polarity, so that the checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn register enables into leaf clock gates below the unit gates.
# The always-on port capture stays on the free-running clock, where no gate may sit.
set_clock_gating -cells ICGx1_ASAP7_75t_L -except {u_sequencer.rx_*_q* u_sequencer.dec_*_q*}

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff constraints/pnt_func.sdc

# Keep the tie cells of the version field, which a metal-only change rewires
set_dont_touch [get_cells {u_apb.u_id_bit*.u_tie}]

# Build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/pnt.v

# Report
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
