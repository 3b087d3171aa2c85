# Clock tree report

# Take the mean arrival from the helper that the constraints use, where a saved SDC left it out
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Arrival of the rising edge at a pin, midway between early and late, for one corner
proc pin_arrival {pin clock_name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Registers of a clock that a group of ports reaches, or is reached from
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set clock_pins {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] {
      lappend clock_pins $clock_pin
    }
  }
  return [lsort -unique $clock_pins]
}

proc report_clock_tree {} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    dict for {clock_name pins} {clk {} pclk {}} {
      set arrivals [::clock_arrival::sinks $clock_name]
      if {![dict exists $arrivals $corner]} continue
      set registers [dict get $arrivals $corner]
      lassign [spread [dict values $registers]] early mean late
      puts [format "clock tree: %-4s %-4s %6d registers, arrival %6.1f to %6.1f, mean %6.1f ps" \
        $corner $clock_name [dict size $registers] $early $late $mean]
      if {$clock_name ne "clk"} continue

      # Port registers against the mean
      foreach {group pattern direction} {rx rx_* in dec dec_* in tx_in tx_in* in eq eq* out tx_out tx_out* out} {
        set values {}
        foreach pin [port_registers [get_ports $pattern] $direction] {
          if {[dict exists $registers $pin]} {
            lappend values [expr {[dict get $registers $pin] - $mean}]
          }
        }
        if {[llength $values] == 0} continue
        lassign [spread $values] first average last
        puts [format "clock tree: %-4s port registers %-6s %4d, %+6.1f to %+6.1f ps from the mean" \
          $corner $group [llength $values] $first $last]
      }

      # Macro clock pins against the mean
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin_name {clk wclk} {
          set pin [get_pins -quiet "[$inst getName]/$pin_name"]
          if {$pin eq {}} continue
          set arrival [pin_arrival $pin clk $corner]
          if {$arrival eq {}} continue
          puts [format "clock tree: %-4s macro %-36s %+6.1f ps from the mean" $corner [get_full_name $pin] \
            [expr {$arrival - $mean}]]
        }
      }
    }
  }
}
