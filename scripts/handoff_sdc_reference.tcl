# What the hand-off SDC cannot express: one reference register for both corners
#
# Sourced by flow/handoff_sdc.tcl in the session that writes the hand-off SDC,
# with both corners loaded and the block's own constraints read on the built
# tree. The block's own constraints count every port budget from the register
# nearest the mean clock arrival at the corner being timed (at_mean_arrival of
# /opt/signoff/sdc.tcl). One SDC for both corners can name one register only,
# the one nearest the mean at both corners. Where the corners' nearest registers
# differ, every port budget of that clock moves, at that corner, by the
# difference between the two registers' latencies: the late latency for setup
# and the early one for hold. This writes those latencies and differences for
# every clock and corner, and the largest difference is the read-back's
# tolerance on the figures that are not ports.

namespace eval ::handoff_reference {
  # Registers of the clock ranked as at_mean_arrival ranks them: by the offset
  # from the mean, ties by name, so that the first one is at_mean_arrival's choice
  proc nearest {offsets} {
    lindex [lsort -real -index 0 [lsort -index 1 $offsets]] 0
  }

  # {early late} latency of a rising edge of the clock at the pin, in ps, at the corner
  proc latency {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key name at edge
        if {$name eq $clock && $at eq $corner && $edge eq "rise"} {
          lappend found [sta::time_sta_ui $time]
        }
      }
    }
    if {[llength $found] != 2} {
      error "handoff reference: no early and late rising latency of $clock at [sta::get_full_name $pin] at $corner"
    }
    return $found
  }

  # Write the reference registers and their latencies of every clock to path
  proc write {path corners} {
    set out [open $path w]
    puts $out "# Reference registers of the port budgets, from [file tail $::env(HANDOFF_SDC)] on the hand-off netlist and SPEF"
    puts $out "# handoff: nearest the mean at every corner, which the hand-off SDC names; own: nearest at one corner, which the"
    puts $out "# block's own constraints take when timed at that corner alone. Latencies of a rising edge in ps."
    set largest 0.0
    set where ""
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict size $means]} continue
      set both {}
      set single {}
      dict for {pin corner_times} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0.0
        dict for {corner time} [dict get $rising $name] {
          set gap [expr {abs($time - [dict get $means $corner])}]
          set off [expr {max($off, $gap)}]
          dict lappend single $corner [list $gap [sta::get_full_name $pin] $pin]
        }
        lappend both [list $off [sta::get_full_name $pin] $pin]
      }
      lassign [nearest $both] off handoff_name handoff_pin
      # The hand-off SDC must name the same register
      if {![info exists ::clock_arrival::chosen($name,$handoff_name)]} {
        error "handoff reference: the register nearest the mean of $name at every corner is $handoff_name,\
          which the constraints did not take"
      }
      foreach corner $corners {
        lassign [nearest [dict get $single $corner]] own_off own_name own_pin
        lassign [latency $handoff_pin $name $corner] handoff_early handoff_late
        lassign [latency $own_pin $name $corner] own_early own_late
        set early [expr {$handoff_early - $own_early}]
        set late [expr {$handoff_late - $own_late}]
        puts $out [format "mean %s %s %.4f" $name $corner [sta::time_sta_ui [dict get $means $corner]]]
        puts $out [format "register %s %s handoff %s %.4f %.4f" $name $corner $handoff_name $handoff_early $handoff_late]
        puts $out [format "register %s %s own %s %.4f %.4f" $name $corner $own_name $own_early $own_late]
        puts $out [format "shift %s %s %.4f %.4f" $name $corner $early $late]
        foreach {side value} [list early $early late $late] {
          if {abs($value) > $largest} {
            set largest [expr {abs($value)}]
            set where "$name $side at $corner, $handoff_name against $own_name"
          }
        }
      }
    }
    puts $out "end"
    close $out
    puts [format "handoff reference: largest shift %.3f ps (%s), written to %s" $largest $where $path]
  }
}
