# Static drop on the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PNT_FLOW_DIR)/hooks/pre_final_report.tcl
set corner slow
set volts $::env(VOLTAGE)

# Activity for full load: inputs at 0.2, the transmit bus at 0.5, clocks at full rate
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports tx_in*] -activity 0.5

# Macros run at the full clock and draw their Liberty clock energy plus the estimate that the
# models leave out; the pclk side of the log is left at its gated rate
set_power_activity -pins [get_pins -of_objects [get_cells -hierarchical *] -filter "name == clk || name == wclk"] \
  -activity 2 -duty 0.5
set estimates {fakeram_256x64 2.5e-3 fakeregfile_64x64 1.5e-3}
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $estimates $master]} continue
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_corner $corner]] 3]
  set power [expr {$liberty + [dict get $estimates $master]}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $corner
  set macro_total [expr {$macro_total + $power}]
  puts [format "ir estimate: %-32s %.2f mW" [$inst getName] [expr {1e3 * $power}]]
}
set design [sta::design_power [sta::find_corner $corner]]
puts [format "ir estimate: design %.2f mW from the cells' Liberty, macros %.2f mW with the estimates" \
  [expr {1e3 * [lindex $design 3]}] [expr {1e3 * $macro_total}]]

# Feed each rail at the bump footprints on its M9 straps
set sources [open $::env(WORK_HOME)/power_sources.toml]
set text [read $sources]
close $sources
foreach net {VDD VSS} {
  set vsrc $::env(WORK_HOME)/bumps_$net.vsrc
  set out [open $vsrc w]
  set line [lindex [regexp -inline -line "^sources.$net = .*$" $text] 0]
  foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
    puts $out "$x, $y, 1.6, [expr {$net eq "VDD" ? $volts : 0.0}]"
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}] -corner $corner
  analyze_power_grid -net $net -corner $corner -vsrc $vsrc \
    -voltage_file $::env(WORK_HOME)/ir_$net.csv
}
