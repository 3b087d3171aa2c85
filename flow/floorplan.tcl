# Macro, pin and region placement

source $::env(FLOORPLAN_FIGURES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set mid_y [expr {($core_y0 + $core_y1) / 2.0}]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set min_row $::env(MIN_ROW_WIDTH)
set row_height 0.27

# Channel between the buffer columns, wide enough for tapped rows inside the halos
set channel [expr {max(15.0, $min_row + 2 * $halo_x + 1.0)}]
set stack_gap [expr {2 * $halo_y}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 701 "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # Pull a macro back inside the core where the track snap pushed it out
  set box [$inst getBBox]
  set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
  set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
  if {$dx != 0 || $dy != 0} {
    set step [expr {0.048 * $dbu}]
    set dx [expr {($dx > 0 ? 1 : -1) * ceil(abs($dx) / $step) * $step * ($dx != 0)}]
    set dy [expr {($dy > 0 ? 1 : -1) * ceil(abs($dy) / $step) * $step * ($dy != 0)}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr {$x + $dx / $dbu}] [expr {$y + $dy / $dbu}]]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Find the macros by master and instance name
set sram_master [[find_macro fakeram_256x64 *u_buf0*] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set buffers {}
foreach index {0 1 2 3 4 5} {
  lappend buffers [find_macro fakeram_256x64 "*u_buf${index}*"]
}
set projection [list [find_macro fakeram_256x64 *u_basis_proj0*] [find_macro fakeram_256x64 *u_basis_proj1*]]
set pass2 [list [find_macro fakeram_256x64 *u_basis_p2_0*] [find_macro fakeram_256x64 *u_basis_p2_1*]]
set log [find_macro fakeregfile_64x64 *]

# Buffer field: two columns of three west of centre, centred in height
set field_width [expr {2 * $sram_width + $channel}]
set field_height [expr {3 * $sram_height + 2 * $stack_gap}]
set field_x0 [snap [expr {$core_x0 + max(0.2 * $core_width, $min_row + $halo_x + 1.0)}] 0.054]
set field_x1 [expr {$field_x0 + $field_width}]
set field_y0 [snap [expr {$mid_y - $field_height / 2.0}] $row_height]
set field_y1 [expr {$field_y0 + $field_height}]
if {$field_x0 + $field_width / 2.0 >= $core_x0 + $core_width / 2.0} {
  utl::error FLW 702 "floorplan: the buffer field does not fit west of centre"
}

# Mirror the west column so that both face the channel
set east_x [expr {$field_x1 - $sram_width}]
foreach row {0 1 2} {
  set y [expr {$field_y1 - ($row + 1) * $sram_height - $row * $stack_gap}]
  put_macro [lindex $buffers $row] $field_x0 $y MY
  put_macro [lindex $buffers [expr {$row + 3}]] $east_x $y R0
}

# Basis pairs stacked on the east edge, pins facing west
set basis_x [expr {$core_x1 - $sram_width}]
put_macro [lindex $projection 0] $basis_x [expr {$core_y1 - $sram_height}] R0
put_macro [lindex $projection 1] $basis_x [expr {$core_y1 - 2 * $sram_height - $stack_gap}] R0
put_macro [lindex $pass2 0] $basis_x [expr {$core_y0 + $sram_height + $stack_gap}] R0
put_macro [lindex $pass2 1] $basis_x $core_y0 R0

# Log in the northwest corner, pins facing east
set log_height [expr {[[$log getMaster] getHeight] / double($dbu)}]
put_macro $log $core_x0 [expr {$core_y1 - $log_height}] MY

# Keep-outs around every macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set halo [odb::dbBox_create $inst \
      [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
      [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
  }
}

# Block short rows beside macros, which get no tap
set min_gap [expr {round(($min_row + 2 * $halo_x) * $dbu)}]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach side {west east} {
    if {$side eq "west"} {
      set edge [$box xMin]
      set limit [$core xMin]
    } else {
      set edge [$box xMax]
      set limit [$core xMax]
    }
    set span_y0 $y0
    set span_y1 $y1
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
      if {$side eq "west" && [$other_box xMax] <= $edge && [$other_box xMax] > $limit} {
        set limit [$other_box xMax]
        set span_y0 [expr {max($y0, [$other_box yMin])}]
        set span_y1 [expr {min($y1, [$other_box yMax])}]
      } elseif {$side eq "east" && [$other_box xMin] >= $edge && [$other_box xMin] < $limit} {
        set limit [$other_box xMin]
        set span_y0 [expr {max($y0, [$other_box yMin])}]
        set span_y1 [expr {min($y1, [$other_box yMax])}]
      }
    }
    if {abs($limit - $edge) > 0 && abs($limit - $edge) < $min_gap} {
      set margin [expr {round($halo_y * $dbu)}]
      set rect [list [expr {min($edge, $limit)}] [expr {$span_y0 - $margin}] \
        [expr {max($edge, $limit)}] [expr {$span_y1 + $margin}]]
      if {[lsearch -exact $blocked $rect] < 0} {
        odb::dbBlockage_create $block {*}$rect
        lappend blocked $rect
      }
    }
  }
}
puts "floorplan: [llength $blocked] placement blockages over short rows"

# Ports by edge
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set placed_ports {}

proc spread_pins {names layer edge from to} {
  global placed_ports
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $name
    set position [expr {$position + $step}]
  }
  puts [format "floorplan: %3d pins on the %s edge, %s, from %.2f to %.2f um" $count $edge $layer $from $to]
}

# West: clock at mid-height, samples above it, reset and test below
set pin_step 0.384
place_pin -pin_name clk -layer M4 -location [list 0 $mid_y] -force_to_die_boundary
lappend placed_ports clk
set rx [ports_matching {rx_valid rx_sob rx_data*}]
spread_pins $rx M4 west [expr {$mid_y + 1.0}] [expr {$mid_y + 1.0 + $pin_step * [llength $rx]}]
set control [concat rst_n [ports_matching {scan_*}]]
spread_pins $control M4 west [expr {$mid_y - 1.0 - $pin_step * [llength $control]}] [expr {$mid_y - 1.0}]

# East: decisions, pass 1 and pass 2 between the basis pairs
set free_y0 [expr {$core_y0 + 2 * $sram_height + $stack_gap + $halo_y}]
set free_y1 [expr {$core_y1 - 2 * $sram_height - $stack_gap - $halo_y}]
set east_ports [concat [ports_matching {dec_*}] [ports_matching {eq1_*}] [ports_matching {eq2_*}]]
spread_pins [lreverse $east_ports] M4 east $free_y0 $free_y1

# North and south: transmit bus over the buffer field
spread_pins [ports_matching {tx_in*}] M5 north $field_x0 $field_x1
spread_pins [ports_matching {tx_out*}] M5 south $field_x0 $field_x1

# Northwest: APB on the north edge west of the transmit bus
set apb [ports_matching {pclk presetn apb_*}]
spread_pins $apb M5 north $core_x0 [expr {$field_x0 - 1.0}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    utl::error FLW 703 "floorplan: port [$bterm getName] belongs to no pin group"
  }
}

# Confine a group of instances to a region
proc confine {name instances x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "floorplan: %d instances confined to %s, %.1f %.1f %.1f %.1f" \
    [llength $instances] $name $x0 $y0 $x1 $y1]
}

# Find the flops that a pin reaches through at most a few gates
proc flops_near {iterm direction depth} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set flops {}
  foreach other [$inst getITerms] {
    if {$direction eq "forward" && ![$other isOutputSignal]} continue
    if {$direction eq "back" && ![$other isInputSignal]} continue
    set net [$other getNet]
    if {$net eq "NULL"} continue
    foreach next [$net getITerms] {
      if {$next eq $other} continue
      if {$direction eq "forward" && [$next isInputSignal] || $direction eq "back" && [$next isOutputSignal]} {
        lappend flops {*}[flops_near $next $direction [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}

# Transmit pipeline: first stage north of the buffer field, second south
set stage1 {}
foreach name [ports_matching {tx_in*}] {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend stage1 {*}[flops_near $iterm forward 3]
    }
  }
}
set stage2 {}
foreach name [ports_matching {tx_out*}] {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend stage2 {*}[flops_near $iterm back 3]
    }
  }
}
set band [expr {8 * $row_height * 4}]
confine tx_stage1 [lsort -unique $stage1] $field_x0 [expr {$field_y1 + $halo_y}] \
  $field_x1 [expr {$field_y1 + $halo_y + $band}]
confine tx_stage2 [lsort -unique $stage2] $field_x0 [expr {$field_y0 - $halo_y - $band}] \
  $field_x1 [expr {$field_y0 - $halo_y}]

# Unit clock gates and their enable flops beside the clock root, west of the field
set root {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![string match g_* [$inst getName]]} continue
  lappend root $inst
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend root {*}[flops_near $iterm back 2]
    }
  }
}
set root_x1 [expr {$field_x0 - $halo_x - 1.0}]
confine clock_root [lsort -unique $root] [expr {$root_x1 - 8.0}] [expr {$mid_y - 5.0}] $root_x1 [expr {$mid_y + 5.0}]
