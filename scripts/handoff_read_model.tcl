# Abstract and timing model, read back under a wrapper

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
source $::env(FLOORPLAN_FIGURES)
set faults {}

# Read the technology, the cells, the abstract and the model, and link the wrapper
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
read_lef $views/pnt.lef
read_liberty $views/pnt_$corner.lib
read_verilog $views/check/pnt_top.v
link_design pnt_top
if {[get_libs -quiet pnt_$corner] eq ""} {
  lappend faults "pnt_$corner.lib holds no library pnt_$corner"
}

# Check the outline
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster pnt]
lassign $floorplan_die die_x0 die_y0 die_x1 die_y1
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - ($die_x1 - $die_x0)) > 1e-3 || abs($height - ($die_y1 - $die_y0)) > 1e-3} {
  lappend faults "the abstract is $width x $height um, the die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
}
set die [list 0 0 [$master getWidth] [$master getHeight]]

# Side of each signal pin, as the floorplan places them
set sides {
  rx_* west clk west rst_n west scan_* west
  eq1_* east eq2_* east dec_* east
  tx_in* north apb_* north pclk north presetn north
  tx_out* south
}
proc edge_of {box die} {
  lassign $die x0 y0 x1 y1
  set edges {}
  if {[$box xMin] == $x0} { lappend edges west }
  if {[$box xMax] == $x1} { lappend edges east }
  if {[$box yMin] == $y0} { lappend edges south }
  if {[$box yMax] == $y1} { lappend edges north }
  return $edges
}

# Check each signal pin against the model and its edge
set signal_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} continue
  incr signal_count
  if {[get_lib_pins -quiet pnt_$corner/pnt/$name] eq ""} {
    lappend faults "pin $name is in the abstract but not in the model"
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {![llength $boxes]} {
    lappend faults "pin $name has no shape"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      lappend faults "pin $name lies on $layer"
    }
    if {$wanted ni [edge_of $box $die]} {
      lappend faults "pin $name is not on the $wanted edge"
    }
  }
}
set model_pins [llength [get_lib_pins -quiet pnt_$corner/pnt/*]]
puts "handoff model: $signal_count signal pins in the abstract, $model_pins in the model"

# Supply pins: every bump site has pin shapes of its own rail on M9, and the rest of the mesh is obstructed
set half [expr {$bump_size / 2.0 * $dbu}]
foreach {net_name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend faults "no $type pin $net_name"
    continue
  }
  set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  foreach box $shapes {
    if {[[$box getTechLayer] getName] ni {M8 M9}} {
      lappend faults "$net_name has a shape on [[$box getTechLayer] getName]"
    }
  }
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} continue
    set found 0
    foreach box $shapes {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {abs($cx - $x * $dbu) <= $half && abs($cy - $y * $dbu) <= $half} {
        incr found
      }
    }
    if {!$found} {
      lappend faults "no $net_name pin on M9 at the bump site $x $y"
    }
  }
  puts "handoff model: $net_name has [llength $shapes] pin shapes"
}

# Obstructions: the outline on M1 to M7, none over a supply pin
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $die} {
    lappend covered $layer
  }
  if {$layer in {M8 M9}} {
    foreach net_name {VDD VSS} {
      foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[[$pin_box getTechLayer] getName] eq $layer && [$pin_box xMin] < [$box xMax] && [$pin_box xMax] > [$box xMin]
              && [$pin_box yMin] < [$box yMax] && [$pin_box yMax] > [$box yMin]} {
            lappend faults "an obstruction on $layer covers a $net_name pin"
          }
        }
      }
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    lappend faults "the outline is not obstructed on $layer"
  }
}

# Time the ports through the model with the top level's 5% derates
# The model's delay arcs are nominal, while its setup and hold checks already
# hold the block's derates, so the top's derate on the instance completes it.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
source [file join [file dirname [info script]] handoff_ports.tcl]

foreach fault [lrange $faults 0 19] {
  puts "handoff model: $fault"
}
if {[llength $faults]} {
  puts "handoff model: FAIL, [llength $faults] faults in pnt.lef or pnt_$corner.lib"
  exit 1
}
puts "handoff model: PASS, pnt.lef and pnt_$corner.lib"
