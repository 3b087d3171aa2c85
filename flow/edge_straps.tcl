# Strap pairs at the rail ends beside macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]

# Rail ends that overhang the last via stack by more than this get a strap pair
set min_overhang [expr {round(2.0 * $dbu)}]

# A run of rail ends breaks where rails are missing over more than five rows
set max_gap [expr {round(2.7 * $dbu)}]
set strap_margin [expr {round(0.2 * $dbu)}]

# Strap pair as in the core grid: 120 nm wide at a 192 nm step, the outer edge 60 nm inside the rail end
set half_width [expr {round(0.06 * $dbu)}]
set outer [expr {round(0.12 * $dbu)}]
set inner [expr {round(0.312 * $dbu)}]

# M3 pad on each stack, 90 by 34 nm as the grid draws it for the minimum area
set pad_x [expr {round(0.045 * $dbu)}]
set pad_y [expr {round(0.017 * $dbu)}]

# Reuse the grid's own via definitions, so that the stacks match the core grid's
set stack {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 751 "edge straps: no via $name in the layout"
  }
  lappend stack $via
}
set top_via [$block findVia via5_6_120_288_1_2_58_322]

# Collect followpins, via stacks and M6 straps of each supply net
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails($net_name) {}
  set feeds($net_name) [dict create]
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lassign [$box getViaXY] x y
          dict lappend feeds($net_name) $y $x
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails($net_name) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "M6" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps($net_name) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] \
          [expr {[$box yMax] - [$box yMin]}]]
      }
    }
  }
}

# Take the rail ends inside EDGE_AREA (x0 y0 x1 y1 in um) alone, where it is given
set area {}
if {[info exists ::env(EDGE_AREA)] && [llength $::env(EDGE_AREA)] == 4} {
  set area [lmap value $::env(EDGE_AREA) {expr {round($value * $dbu)}}]
  puts "edge straps: rail ends inside $::env(EDGE_AREA) um only"
}
proc in_area {area x y} {
  if {[llength $area] == 0} {
    return 1
  }
  lassign $area x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Find the rail ends that overhang, grouped by side and end
set columns [dict create]
foreach net_name {VDD VSS} {
  foreach rail $rails($net_name) {
    lassign $rail y x0 x1
    set inside {}
    if {[dict exists $feeds($net_name) $y]} {
      foreach x [dict get $feeds($net_name) $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend inside $x
        }
      }
    }
    if {[llength $inside] == 0} continue
    set inside [lsort -integer $inside]
    if {[lindex $inside 0] - $x0 > $min_overhang && [in_area $area $x0 $y]} {
      dict lappend columns [list west $x0] [list $net_name $y]
    }
    if {$x1 - [lindex $inside end] > $min_overhang && [in_area $area $x1 $y]} {
      dict lappend columns [list east $x1] [list $net_name $y]
    }
  }
}

# Plan one strap a net for each run of rail ends: on M5 over the rails, with a via
# stack on each rail and a via to each M6 strap of its net that it crosses.
# The grid trims each M6 strap at its last via. At the core's east edge between the
# basis pairs that is the M7 strap, 2.5 to 3.6 um short of the rail ends, since the
# last M5 pair falls 4.4 um inside the edge. An M6 strap of the net that stops short
# of the new strap by less than one M5 pitch is therefore carried on along its own
# track to the strap, with the same via.
set m5_pitch [expr {round(5.4 * $dbu)}]
set plans {}
dict for {column ends} $columns {
  lassign $column side end
  if {$side eq "east"} {
    set strap_x(VSS) [expr {$end - $inner}]
    set strap_x(VDD) [expr {$end - $outer}]
  } else {
    set strap_x(VSS) [expr {$end + $outer}]
    set strap_x(VDD) [expr {$end + $inner}]
  }
  foreach net_name {VDD VSS} {
    set ys {}
    foreach item $ends {
      lassign $item item_net y
      if {$item_net eq $net_name} {
        lappend ys $y
      }
    }
    set ys [lsort -integer $ys]
    set runs {}
    set run {}
    foreach y $ys {
      if {[llength $run] > 0 && $y - [lindex $run end] > $max_gap} {
        lappend runs $run
        set run {}
      }
      lappend run $y
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
    foreach run $runs {
      set y0 [lindex $run 0]
      set y1 [lindex $run end]
      set x $strap_x($net_name)
      set crossings {}
      set extensions {}
      foreach strap $straps($net_name) {
        lassign $strap y strap_x0 strap_x1 strap_width
        if {$y < $y0 - $max_gap || $y > $y1 + $max_gap} continue
        if {$x > $strap_x0 && $x < $strap_x1} {
          lappend crossings $y
        } elseif {$side eq "east" && $strap_x1 <= $x && $x - $strap_x1 < $m5_pitch} {
          lappend crossings $y
          lappend extensions [list $y [expr {$strap_x1 - $strap_width}] [expr {$x + $half_width}] $strap_width]
        } elseif {$side eq "west" && $strap_x0 >= $x && $strap_x0 - $x < $m5_pitch} {
          lappend crossings $y
          lappend extensions [list $y [expr {$x - $half_width}] [expr {$strap_x0 + $strap_width}] $strap_width]
        }
      }
      set where [format "%s %s end at %.3f um, rails from y %.3f to %.3f um" $net_name $side \
        [expr {$end / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      if {[llength $crossings] == 0} {
        puts "edge straps: $where reach no M6 strap of $net_name, left out"
        continue
      }
      set crossings [lsort -integer $crossings]
      set low [expr {min($y0, [lindex $crossings 0]) - $strap_margin}]
      set high [expr {max($y1, [lindex $crossings end]) + $strap_margin}]
      lappend plans [list $net_name $x $low $high $run $crossings $extensions]
      puts [format "edge straps: %s, strap at x %.3f from y %.3f to %.3f um, %d via stacks, %d vias to M6, %d M6 straps carried on" \
        $where [expr {$x / double($dbu)}] [expr {$low / double($dbu)}] \
        [expr {$high / double($dbu)}] [llength $run] [llength $crossings] [llength $extensions]]
    }
  }
}

# Where EDGE_DRC_DIR is given, check the area of each planned strap with the router's
# rules, before and after. The areas of a pair overlap, so a marker counts once, and the
# signal nets that the markers name are the ones that an ECO would have to route again.
proc drc_markers {plans stem} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers [dict create]
  set nets [dict create]
  set index 0
  foreach plan $plans {
    lassign $plan net_name x low high
    set report $stem.[incr index].rpt
    drt::check_drc -output_file $report -box [list [expr {$x - $dbu / 2}] [expr {$low - $dbu / 2}] \
      [expr {$x + $dbu / 2}] [expr {$high + $dbu / 2}]]
    set file [open $report]
    set text [read $file]
    close $file
    foreach {all kind sources box} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
      dict incr markers "$kind $box"
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source all name] && $name ni {VDD VSS}} {
          dict incr nets $name
        }
      }
    }
  }
  return [list [dict size $markers] [dict size $nets]]
}

set checked [info exists ::env(EDGE_DRC_DIR)]
if {$checked} {
  set drc_stem [file join $::env(EDGE_DRC_DIR) drc]
  lassign [drc_markers $plans ${drc_stem}_before] markers_before nets_before
}

# Add the planned straps. Each carried-on M6 piece overlaps its strap by one strap
# width, so that the two merge into one rectangle.
set m6 [$tech findLayer M6]
set added_stacks 0
set added_pieces 0
foreach plan $plans {
  lassign $plan net_name x low high run crossings extensions
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $m5 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high STRIPE
  foreach extension $extensions {
    lassign $extension y piece_x0 piece_x1 width
    odb::dbSBox_create $swire $m6 $piece_x0 [expr {$y - $width / 2}] $piece_x1 [expr {$y + $width / 2}] STRIPE
    incr added_pieces
  }
  foreach y $run {
    foreach via $stack {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    odb::dbSBox_create $swire $m3 [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}] DRCFILL
    incr added_stacks
  }
  foreach y $crossings {
    odb::dbSBox_create $swire $top_via $x $y STRIPE
  }
}
puts "edge straps: [llength $plans] straps, $added_stacks via stacks and $added_pieces M6 pieces added"

# Record the new metal by net, layer and box in um, where the caller names a file
if {[info exists edge_record]} {
  set out [open $edge_record w]
  puts $out "net\tlayer\tx0\ty0\tx1\ty1"
  foreach plan $plans {
    lassign $plan net_name x low high run crossings extensions
    puts $out [format "%s\tM5\t%.3f\t%.3f\t%.3f\t%.3f" $net_name [expr {($x - $half_width) / double($dbu)}] \
      [expr {$low / double($dbu)}] [expr {($x + $half_width) / double($dbu)}] [expr {$high / double($dbu)}]]
    foreach extension $extensions {
      lassign $extension y piece_x0 piece_x1 width
      puts $out [format "%s\tM6\t%.3f\t%.3f\t%.3f\t%.3f" $net_name [expr {$piece_x0 / double($dbu)}] \
        [expr {($y - $width / 2) / double($dbu)}] [expr {$piece_x1 / double($dbu)}] [expr {($y + $width / 2) / double($dbu)}]]
    }
  }
  close $out
}

if {$checked} {
  lassign [drc_markers $plans ${drc_stem}_after] markers_after nets_after
  puts "edge straps: $markers_before rule violations in the straps' areas before, $markers_after after"
  puts "edge straps: $nets_before signal nets in violations before, $nets_after after"
}
