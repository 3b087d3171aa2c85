# Spare cells and the version tie cells

# The flow sources hooks inside a procedure, so the names that the procedures below share are global
global row_list row_blocked row_site_width row_pitch row_origin spare_tie_cell spare_tie_loads spare_records \
  spare_core_x0 spare_core_y0 control_step

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_core_x0 [$core xMin]
set spare_core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Group contents, as kind and cell. Gates are LVT, as the logic that a change
# joins mostly is; delay cells give hold margin that a change can't get by sizing.
set regular_group {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  delay HB4xp67_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set control_extra {
  or2 OR2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  and2 AND2x4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx4f_ASAP7_75t_L
  delay HB4xp67_ASAP7_75t_L
  delay HB1xp67_ASAP7_75t_L
  sdff SDFHx1_ASAP7_75t_L
  icg ICGx1_ASAP7_75t_L
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Grid pitches, the control tile's least count and the cap on control groups
set regular_pitch [expr {round(18.0 * $dbu)}]
set control_step [expr {round(9.0 * $dbu)}]
set control_reach [expr {round(10.0 * $dbu)}]
set control_max_groups 60
set spare_tie_loads 25

# Find the masters
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 761 "spares: no cell $name in the libraries"
  }
  return $master
}

# Block each row where macros with their halos, fences, placement blockages and
# fixed cells stand
lassign $::env(PNT_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] $row]
}
set first_row [lindex [$block getRows] 0]
set row_site_width [[$first_row getSite] getWidth]
set row_pitch [[$first_row getSite] getHeight]
set row_origin [expr {[lindex [lsort -integer -index 0 $row_list] 0 0] % $row_pitch}]

# Blocked intervals of each row, by the row's lower edge
set row_blocked [dict create]
proc block_interval {y0 y1 x0 x1} {
  global row_blocked row_pitch row_origin
  set first [expr {($y0 - $row_origin) / $row_pitch - 1}]
  set last [expr {($y1 - $row_origin) / $row_pitch + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set row_y0 [expr {$row_origin + $index * $row_pitch}]
    if {$row_y0 + $row_pitch <= $y0 || $row_y0 >= $y1} continue
    dict lappend row_blocked $row_y0 [list $x0 $x1]
  }
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  block_interval $y0 $y1 $x0 $x1
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  block_interval [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Left edge of a free span of the given width in a row, nearest to x, or {} where none
proc free_span {row width x} {
  global row_blocked row_site_width
  lassign $row row_y0 row_y1 row_x0 row_x1
  set intervals {}
  if {[dict exists $row_blocked $row_y0]} {
    set intervals [lsort -integer -index 0 [dict get $row_blocked $row_y0]]
  }
  set best {}
  set start $row_x0
  foreach interval [concat $intervals [list [list $row_x1 $row_x1]]] {
    lassign $interval x0 x1
    set end [expr {min($x0, $row_x1)}]
    if {$end - $start >= $width} {
      set left [expr {max($start, min($x - $width / 2, $end - $width))}]
      set left [expr {$row_x0 + (($left - $row_x0 + $row_site_width - 1) / $row_site_width) * $row_site_width}]
      if {$left + $width <= $end && ($best eq {} || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
        set best $left
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}

# Place a list of masters side by side at the free span nearest to (x, y), within reach
proc place_row {masters x y reach} {
  global row_list
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set best {}
  foreach row $row_list {
    lassign $row row_y0 row_y1
    set dy [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
    if {$dy > $reach} continue
    set left [free_span $row $width $x]
    if {$left eq {}} continue
    set dx [expr {abs($left + $width / 2 - $x)}]
    if {$dx > $reach} continue
    if {$best eq {} || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $row $left]
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best distance row left
  lassign $row row_y0 row_y1 row_x0 row_x1 orient
  block_interval $row_y0 $row_y1 $left [expr {$left + $width}]
  return [list $left $row_y0 $orient]
}

# Create a group of cells in one row, each input tied to the group's ties, and protect them
set spare_records {}
proc add_group {name contents x y reach} {
  global spare_tie_cell spare_tie_loads spare_records
  set block [ord::get_db_block]
  set masters {}
  set kinds {}
  set inputs 0
  foreach {kind cell} $contents {
    set master [find_master $cell]
    lappend masters $master
    lappend kinds $kind
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set tie_count [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
  set tie_master [find_master $spare_tie_cell]
  set all_masters [concat [lrepeat $tie_count $tie_master] $masters]
  set place [place_row $all_masters $x $y $reach]
  if {$place eq {}} {
    return {}
  }
  lassign $place left row_y orient
  set width 0
  foreach master $all_masters {
    incr width [$master getWidth]
  }
  set centre [list [expr {$left + $width / 2}] $row_y]

  # Create the ties and their nets
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie_name [expr {$tie_count == 1 ? "${name}_tie" : "${name}_tie_$index"}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_lo]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    lappend spare_records [list $tie_name [$tie_master getName] tie $name]
    $tie setOrient $orient
    $tie setLocation $left $row_y
    $tie setPlacementStatus FIRM
    $tie setDoNotTouch 1
    incr left [$tie_master getWidth]
  }

  # Create the spares, numbered by kind within the group
  set counts [dict create]
  set loads 0
  foreach master $masters kind $kinds {
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$number + 1}]
    set inst_name ${name}_${kind}_$number
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_loads}]]
      incr loads
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend spare_records [list $inst_name [$master getName] $kind $name]
    incr left [$master getWidth]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return $centre
}

# Version field: move each tie beside the gate that reads it, with a spare of each kind
set id_placed 0
for {set bit 0} {$bit < 4} {incr bit} {
  set tie [$block findInst "u_apb.u_id_bit$bit.u_tie"]
  if {$tie eq "NULL"} {
    utl::error FLW 762 "spares: no version tie u_apb.u_id_bit$bit.u_tie"
  }
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 765 "spares: version tie of bit $bit has no output net"
  }
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tie} {
      set load [$iterm getInst]
      break
    }
  }
  if {$load eq {}} {
    utl::error FLW 763 "spares: version bit $bit drives nothing"
  }
  lassign [$load getLocation] x y
  set masters [list [$tie getMaster] [find_master TIEHIx1_ASAP7_75t_R] [find_master TIELOx1_ASAP7_75t_R]]
  set place [place_row $masters $x $y [expr {round(5.0 * $dbu)}]]
  if {$place eq {}} {
    utl::error FLW 764 "spares: no room beside the reader of version bit $bit"
  }
  lassign $place left row_y orient
  $tie setOrient $orient
  $tie setLocation $left $row_y
  $tie setPlacementStatus FIRM
  $tie setDoNotTouch 1
  lappend spare_records [list [$tie getName] [[$tie getMaster] getName] version spare_id$bit]
  incr left [[$tie getMaster] getWidth]
  foreach {kind cell} {tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R} {
    set inst_name spare_id${bit}_${kind}_0
    set inst [odb::dbInst_create $block [find_master $cell] $inst_name]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend spare_records [list $inst_name $cell $kind spare_id$bit]
    incr left [[$inst getMaster] getWidth]
  }
  incr id_placed
}
puts "spares: $id_placed version ties placed beside their readers, each with a spare TIEHI and TIELO"

# Regular groups on the coarse grid, each within half a pitch of its point
set regular_count 0
set regular_dropped 0
set half [expr {$regular_pitch / 2}]
for {set x [expr {$spare_core_x0 + $half}]} {$x < $core_x1} {incr x $regular_pitch} {
  for {set y [expr {$spare_core_y0 + $half}]} {$y < $core_y1} {incr y $regular_pitch} {
    set name [format "spare_r%02d" $regular_count]
    if {[add_group $name $regular_group $x $y $half] ne {}} {
      incr regular_count
    } else {
      incr regular_dropped
    }
  }
}
puts "spares: $regular_count regular groups on the [expr {$regular_pitch / double($dbu)}] um grid, $regular_dropped points without room"

# Control flops: the registers of the sequencer, the APB side, the log and the reset
# control, and every register that drives a clock gate's enable
set control_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(u_sequencer|u_apb|u_log|u_reset_ctrl)\.} [$inst getName]]} {
    dict set control_flops [$inst getName] $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm ENA] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      dict set control_flops [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# Give every control flop a control group within reach, south to north and west to
# east. A new group goes to the centre of the fine-grid tile that holds the flop.
set centres {}
set control_count 0
set uncovered 0
set ordered {}
dict for {name inst} $control_flops {
  lassign [$inst getLocation] x y
  lappend ordered [list $y $x $name]
}
set control_contents [concat $regular_group $control_extra]
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ordered]]] {
  lassign $item y x name
  set covered 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    if {hypot($centre_x - $x, $centre_y - $y) <= $control_reach} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  if {$control_count >= $control_max_groups} {
    incr uncovered
    continue
  }
  set tile_x [expr {$spare_core_x0 + (($x - $spare_core_x0) / $control_step) * $control_step + $control_step / 2}]
  set tile_y [expr {$spare_core_y0 + (($y - $spare_core_y0) / $control_step) * $control_step + $control_step / 2}]
  set group [format "spare_c%02d" $control_count]
  set centre [add_group $group $control_contents $tile_x $tile_y [expr {$control_step / 2}]]

  # Where the tile has no room, as in a fence, take the nearest room within reach of the flop
  if {$centre eq {}} {
    set centre [add_group $group $control_contents $x $y [expr {$control_reach * 7 / 10}]]
  }
  if {$centre eq {}} {
    incr uncovered
    continue
  }
  lappend centres $centre
  incr control_count
}
puts "spares: $control_count control groups for [dict size $control_flops] control flops, $uncovered flops without a group within [expr {$control_reach / double($dbu)}] um"

# Write the list of what was inserted, which the spare check compares with every stage
set out [open $::env(WORK_HOME)/spares_inserted.csv w]
puts $out "name,cell,kind,group"
foreach row $spare_records {
  puts $out [join $row ,]
}
close $out
set tie_count [llength [lsearch -all -index 2 $spare_records tie]]
set spare_count [expr {[llength $spare_records] - $tie_count - $id_placed}]
puts "spares: $spare_count spare cells and $tie_count group ties inserted"
