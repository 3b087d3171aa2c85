# Supply pins and obstructions of the abstract

source $::env(FLOORPLAN_FIGURES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {$bump_size / 2.0}]

# Cut box b out of rectangle r; both are {x0 y0 x1 y1}
proc cut_out {r b} {
  lassign $r x0 y0 x1 y1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
    return [list $r]
  }
  set pieces {}
  if {$by0 > $y0} { lappend pieces [list $x0 $y0 $x1 $by0] }
  if {$by1 < $y1} { lappend pieces [list $x0 $by1 $x1 $y1] }
  set my0 [expr {max($y0, $by0)}]
  set my1 [expr {min($y1, $by1)}]
  if {$bx0 > $x0} { lappend pieces [list $x0 $my0 $bx0 $my1] }
  if {$bx1 < $x1} { lappend pieces [list $bx1 $my0 $x1 $my1] }
  return $pieces
}

proc overlap {r b} {
  lassign $r x0 y0 x1 y1
  lassign $b bx0 by0 bx1 by1
  set ox0 [expr {max($x0, $bx0)}]
  set oy0 [expr {max($y0, $by0)}]
  set ox1 [expr {min($x1, $bx1)}]
  set oy1 [expr {min($y1, $by1)}]
  if {$ox0 >= $ox1 || $oy0 >= $oy1} {
    return {}
  }
  return [list $ox0 $oy0 $ox1 $oy1]
}

# Collect the M8 and M9 straps of each rail and split them at the bump footprints
set footprints {}
foreach bump $bumps {
  lassign $bump net_name x y
  dict lappend footprints $net_name [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
set pins {}
set mesh_obstructions {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set rest [list [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      lassign [lindex $rest 0] x0 y0 x1 y1
      foreach site [dict get $footprints $net_name] {
        lassign [lmap v $site { expr {round($v * $dbu)} }] bx0 by0 bx1 by1

        # Take a strap whose centre line crosses the footprint across its whole width
        if {$y1 - $y0 > $x1 - $x0} {
          if {($x0 + $x1) / 2 < $bx0 || ($x0 + $x1) / 2 > $bx1} continue
          set box [list $x0 $by0 $x1 $by1]
        } else {
          if {($y0 + $y1) / 2 < $by0 || ($y0 + $y1) / 2 > $by1} continue
          set box [list $bx0 $y0 $bx1 $y1]
        }
        set next {}
        foreach piece $rest {
          set inside [overlap $piece $box]
          if {$inside ne ""} {
            dict lappend pins $net_name [list $layer {*}$inside]
          }
          lappend next {*}[cut_out $piece $box]
        }
        set rest $next
      }
      foreach piece $rest {
        dict lappend mesh_obstructions $layer $piece
      }
    }
  }
  if {![dict exists $pins $net_name]} {
    utl::error FLW 741 "abstract: no $net_name strap under any bump site"
  }
}

proc lef_rect {r dbu} {
  return [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap v $r { expr {double($v) / $dbu} }]]
}

# Supply pins at the bump sites
set supply_text ""
foreach {net_name use} {VDD POWER VSS GROUND} {
  append supply_text "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n"
  foreach layer {M9 M8} {
    set shapes [lmap pin [dict get $pins $net_name] { expr {[lindex $pin 0] eq $layer ? [lrange $pin 1 end] : [continue]} }]
    if {![llength $shapes]} continue
    append supply_text "    PORT\n      LAYER $layer ;\n"
    foreach shape $shapes {
      append supply_text "[lef_rect $shape $dbu]\n"
    }
    append supply_text "    END\n"
  }
  append supply_text "  END $net_name\n"
}

# Obstructions: the whole outline on M1 to M7, and the rest of the mesh on M8 and M9
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstruction_text "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstruction_text "    LAYER $layer ;\n[lef_rect $outline $dbu]\n"
}
foreach layer {M8 M9} {
  append obstruction_text "    LAYER $layer ;\n"
  foreach shape [dict get $mesh_obstructions $layer] {
    append obstruction_text "[lef_rect $shape $dbu]\n"
  }
}
append obstruction_text "  END\n"

# Replace the writer's supply pins and obstructions, which cover M8 and M9 whole
set source [open $work/pnt_abstract.lef]
set text [read $source]
close $source
set start [tcl::mathfunc::min [string first "  PIN VDD\n" $text] [string first "  PIN VSS\n" $text]]
set stop [string first "END pnt\n" $text]
if {$start < 0 || $stop < $start} {
  utl::error FLW 742 "abstract: no supply pin or macro end in the written LEF"
}
set abstract [open $out/pnt.lef w]
puts -nonewline $abstract "[string range $text 0 $start-1]$supply_text$obstruction_text[string range $text $stop end]"
close $abstract
puts "handoff: pnt.lef written, [llength [dict get $pins VDD]] VDD and [llength [dict get $pins VSS]] VSS pin shapes at [llength $bumps] bump sites"
