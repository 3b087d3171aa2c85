# Static drop of one workload

source [file join [file dirname [info script]] power.tcl]

# The platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Supply of the typical corner
set supply 0.70
set out_dir $::env(IR_DIR)

# Macros draw their Liberty power plus the estimate that their models leave out, in W,
# from the grade's limits
set estimates $::env(IR_MACRO_ESTIMATES)
if {[dict size $estimates] == 0} {
  error "ir: no macro power estimates given"
}
set corner [lindex [sta::corners] 0]
set block [ord::get_db_block]
set macro_power {}
set macro_liberty 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $estimates $master]} continue
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
  dict set macro_power [$inst getName] [expr {$liberty + [dict get $estimates $master]}]
  set macro_liberty [expr {$macro_liberty + $liberty}]
}
set macro_total [tcl::mathop::+ {*}[dict values $macro_power]]
set cell_total [expr {$total - $macro_liberty}]
puts [format "ir: %d macros at %.3f mW with the estimates, standard cells %.3f mW" \
  [dict size $macro_power] [expr {1e3 * $macro_total}] [expr {1e3 * $cell_total}]]

# Feed points of each rail, from the bump footprints on the M9 straps
set sources_file [open $::env(IR_SOURCES)]
set sources_text [read $sources_file]
close $sources_file
foreach net {VDD VSS} {
  set line [lindex [regexp -inline -line "^sources.$net = .*$" $sources_text] 0]
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line]
  if {[llength $points] == 0} {
    puts "ir: FAIL, no M9 feed point of $net in $::env(IR_SOURCES)"
    exit 1
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $out_dir/sources_$net.vsrc w]
  # Make each feed point a square as wide as the strap under it
  foreach {all x y} $points {
    puts $vsrc "$x, $y, 2.0, $volts"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# Worst drop of a rail from the voltage at each of its pins
proc worst_drop {file net supply} {
  set csv [open $file]
  gets $csv
  set worst 0.0
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $csv
  return $worst
}

# Run the scales upwards from 1, since a factor other than 1 sets the power of every instance
foreach scale [lsort -real $::env(IR_SCALES)] {
  if {$scale != 1.0} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $macro_power $name]} {
        set power [dict get $macro_power $name]
      } else {
        set sta_inst [sta::find_instance $name]
        if {$sta_inst eq "NULL"} continue
        set power [lindex [sta::instance_power $sta_inst $corner] 3]
      }
      set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    }
  } else {
    dict for {name power} $macro_power {
      set_pdnsim_inst_power -inst $name -power $power
    }
  }
  foreach net {VDD VSS} {
    set tag [format "%s_x%.2f" $net $scale]
    analyze_power_grid -net $net -vsrc $out_dir/sources_$net.vsrc -voltage_file $out_dir/voltage_$tag.csv
    set drop [worst_drop $out_dir/voltage_$tag.csv $net $supply]
    puts [format "ir: workload %s scale %.2f net %s power %.3f mW worst drop %.2f mV %.3f %%" \
      $workload $scale $net [expr {1e3 * $scale * ($cell_total + $macro_total)}] \
      [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}]]
  }
}
