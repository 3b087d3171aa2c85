# Power of one workload

set platform $::env(PLATFORM_DIR)
set workload $::env(POWER_WORKLOAD)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeregfile_64x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Typical corner, every threshold voltage of the kit
foreach liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*]] {
  if {[regexp {_SRAM_|FAKE} $liberty]} continue
  read_liberty $liberty
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Wires: extracted when the design is routed, else estimated from the placement
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  set wires "extracted ([file tail $::env(POWER_SPEF)])"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Activity of the workload's window, which must reach 95% of the pins as in sign-off
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $annotation] {
  if {$source eq "unannotated"} {
    incr unannotated $count
  } else {
    incr annotated $count
  }
}
set share [expr {$annotated + $unannotated > 0 ? double($annotated) / ($annotated + $unannotated) : 0.0}]
puts [format "power: %d of %d pins annotated (%.2f%%)" $annotated [expr {$annotated + $unannotated}] [expr {100 * $share}]]
if {$share < 0.95} {
  puts "power: FAIL, the activity reaches under 95% of the pins"
  exit 1
}

# Total, and the share of the macros
report_power -digits 4 > $::env(POWER_REPORT)
report_power -digits 4

# Groups of design_power, four figures each: total, sequential, combinational, clock, macro, pad
set groups [sta::design_power [lindex [sta::corners] 0]]
lassign [lrange $groups 0 3] internal switching leakage total
lassign [lrange $groups 16 19] macro_internal macro_switching macro_leakage macro_total

set summary [open $::env(POWER_REPORT) a]
foreach channel [list stdout $summary] {
  puts $channel ""
  puts $channel "power: workload $workload, wires $wires"
  puts $channel [format "power: standard cells internal %.4f switching %.4f leakage %.4f total %.4f mW" \
    [expr {1e3 * ($internal - $macro_internal)}] [expr {1e3 * ($switching - $macro_switching)}] \
    [expr {1e3 * ($leakage - $macro_leakage)}] [expr {1e3 * ($total - $macro_total)}]]
  puts $channel [format "power: macros from Liberty %.4f mW" [expr {1e3 * $macro_total}]]
  puts $channel [format "power: total with macros %.4f mW" [expr {1e3 * $total}]]
}
close $summary
