# Event counter clear on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set prefix eco1

# Time both corners on the start layout's extraction
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_report {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set ::eco_setup [worst_slack -max]
  set ::eco_hold [worst_slack -min]
}

read_extraction $::env(RESULTS_DIR)/eco_start.spef
slack_report "start layout"

# Pins, cells and places of every net, to find the nets that the change touches
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set shapes_before [net_shapes]

# Record the cells of the start layout, fill aside
set fill_masters $::env(FILL_CELLS)
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
  }
}

# Keep the global routes of the start layout, so that only the touched nets move
global_route -start_incremental

# ---------------------------------------------------------------------------
# Signals of the start netlist

# Find the one register of an RTL name; synthesis appends the flop kind after a '$'
proc register {name} {
  set cells [get_cells -quiet "${name}\$*"]
  if {[llength $cells] != 1} {
    error "eco: [llength $cells] registers match $name"
  }
  return $cells
}

# Return the register's output net and whether it carries the complement
proc register_output {name} {
  set cell [register $name]
  foreach pin_name {QN Q} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$pin_name"]
    if {$pin ne ""} {
      return [list [get_full_name [get_nets -of_objects $pin]] [expr {$pin_name eq "QN"}]]
    }
  }
  error "eco: register $name has no Q or QN"
}

# Return the net of the complement of a register, adding an inverter only where it holds Q
proc register_low {name role} {
  lassign [register_output $name] net inverted
  if {$inverted} {
    return $net
  }
  return [gate INVx1_ASAP7_75t_R $role [list $net]]
}

proc register_high {name role} {
  lassign [register_output $name] net inverted
  if {!$inverted} {
    return $net
  }
  return [gate INVx1_ASAP7_75t_R $role [list $net]]
}

# Follow an input port through its hold and input buffers to the net that the logic reads
proc port_logic_net {port} {
  set net [get_nets -of_objects [get_ports $port]]
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects $loads]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} break
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
  return [get_full_name $net]
}

# ---------------------------------------------------------------------------
# New gates

set new_cells {}

# Add a gate of the given master on the input nets, named by role, and return its output net
# The output net takes the cell's name with _y, since sign-off's parasitics lose a
# net that has the name of a cell
proc gate {master role inputs} {
  set name "${::prefix}_$role"
  make_instance $name $master
  make_net ${name}_y
  set pins {A B C D E}
  foreach net $inputs pin [lrange $pins 0 [expr {[llength $inputs] - 1}]] {
    connect_pin $net $name/$pin
  }
  connect_pin ${name}_y $name/Y
  lappend ::new_cells $name
  return ${name}_y
}

# Change a register's next state to D & other (operation and) or D | other (operation
# or). The change goes in ahead of the hold buffers that drive the D pin, so that the
# new inputs get their hold delay too. Where an inverter with no other load starts the
# chain, a NOR2 or NAND2 on the inverter's input takes its place on the chain, so that
# the late data sees one gate as before; the inverter is left without a load.
proc gate_data {register_name operation other other_low role} {
  set pin [get_pins -of_objects [register $register_name] -filter "lib_pin_name==D"]
  set load [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} break
    set load [get_full_name [get_pins -of_objects $cell -filter "direction==input"]]
    set net [get_nets -of_objects $load]
  }
  set net_name [get_full_name $net]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 1 && [regexp {^INV} [get_property $cell ref_name]]} {
    set input [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]]
    if {$operation eq "and"} {
      set output [gate NOR2x1_ASAP7_75t_L $role [list $input $other_low]]
    } else {
      set output [gate NAND2x1_ASAP7_75t_L $role [list $input $other_low]]
    }
    puts "eco: $register_name next state through $role in place of [get_full_name $cell]"
  } else {
    set master [expr {$operation eq "and" ? "AND2x2_ASAP7_75t_L" : "OR2x2_ASAP7_75t_L"}]
    set output [gate $master $role [list $net_name $other]]
    puts "eco: $register_name next state through $role ahead of $load"
  }
  disconnect_pin $net_name $load
  connect_pin $output $load
}

# Give every functional load of a register's output a gated copy. The scan chain
# keeps the register itself, through its hold buffers, so that shifting is unchanged.
proc scan_load {pin depth} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return 1
  }
  if {$depth > 8 || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
    return 0
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  if {[get_ports -quiet -of_objects $net] ne ""} {
    return 1
  }
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {![scan_load $load [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

proc gate_output {register_name clear role} {
  lassign [register_output $register_name] net inverted
  set master [expr {$inverted ? "OR2x2_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}]
  set loads {}
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
    if {![scan_load $load 0]} {
      lappend loads [get_full_name $load]
    }
  }
  if {[llength $loads] == 0} {
    error "eco: $register_name has no functional load"
  }
  foreach load $loads {
    disconnect_pin $net $load
  }
  set gated [gate $master $role [list $net $clear]]
  foreach load $loads {
    connect_pin $gated $load
  }
  return [llength $loads]
}

# ---------------------------------------------------------------------------
# Core side: a write to a counter clears it

# Decode a counter write in the cycle that the sequencer takes the command
set address_low {}
foreach bit {0 1 5 6 7 8 9 10 11} {
  dict set address_low $bit [register_low "u_apb.cmd_addr_q\[$bit\]" cmd_addr_low_$bit]
}
set taken_write_high_4 [gate NOR3x1_ASAP7_75t_R cmd_write_a4 [list \
  [register_low u_apb.cmd_valid_q cmd_valid_low] [register_low u_apb.cmd_write_q cmd_write_low] \
  [register_low "u_apb.cmd_addr_q\[4\]" cmd_addr_low_4]]]
set zero_high [gate AND4x1_ASAP7_75t_R cmd_addr_zero_high [list \
  [dict get $address_low 11] [dict get $address_low 10] [dict get $address_low 9] [dict get $address_low 8]]]
set zero_middle [gate AND3x1_ASAP7_75t_R cmd_addr_zero_middle [list \
  [dict get $address_low 7] [dict get $address_low 6] [dict get $address_low 5]]]
set zero_low [gate AND2x2_ASAP7_75t_R cmd_addr_zero_low [list [dict get $address_low 1] [dict get $address_low 0]]]
set taken_ready [gate AND4x1_ASAP7_75t_R cmd_counter_ready [list $zero_high $zero_middle $zero_low \
  [register_low "u_reset_ctrl.apb_clk_retime_q\[1\]" apb_rst_clk_low]]]
set counter_write [gate AND2x4_ASAP7_75t_R counter_write [list $taken_ready $taken_write_high_4]]
set counter_write_low [gate NAND2x1_ASAP7_75t_R counter_write_low [list $taken_ready $taken_write_high_4]]

# Select the counter by address bits 3 and 2
set bit3_low [register_low "u_apb.cmd_addr_q\[3\]" cmd_addr_low_3]
set bit2_low [register_low "u_apb.cmd_addr_q\[2\]" cmd_addr_low_2]
set bit3_high [register_high "u_apb.cmd_addr_q\[3\]" cmd_addr_high_3]
set bit2_high [register_high "u_apb.cmd_addr_q\[2\]" cmd_addr_high_2]
set clears [dict create \
  drop_count [gate AND3x4_ASAP7_75t_R clear_drop [list $counter_write $bit3_low $bit2_low]] \
  abandon_count [gate AND3x4_ASAP7_75t_R clear_abandon [list $counter_write $bit3_low $bit2_high]] \
  tag_count [gate AND3x4_ASAP7_75t_R clear_tag [list $counter_write $bit3_high $bit2_low]] \
  log_drop_count [gate AND3x4_ASAP7_75t_R clear_log_drop [list $counter_write $bit3_high $bit2_high]]]

# Show each counter as zero to its adder in the clear cycle, so that an event of that
# cycle is counted from zero. The read mux sees the same zero, which no read can see,
# since a clear is a write and a write answers with data 0.
set gated_loads 0
dict for {counter clear} $clears {
  for {set bit 0} {$bit < 16} {incr bit} {
    incr gated_loads [gate_output "u_sequencer.$counter\[$bit\]" $clear "${counter}_$bit"]
  }
}
puts "eco: 64 counter bits gated, $gated_loads loads moved"

# Answer the write without error
gate_data u_sequencer.rsp_local_err and $counter_write_low $counter_write rsp_local_err

# ---------------------------------------------------------------------------
# APB side: the counter write goes to the core, and ID gives version 2

set paddr {}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set paddr $bit [port_logic_net "apb_paddr\[$bit\]"]
}
set pwrite [port_logic_net apb_pwrite]
set any_high [gate OR4x1_ASAP7_75t_R paddr_any_high [list \
  [dict get $paddr 11] [dict get $paddr 10] [dict get $paddr 9] [dict get $paddr 8]]]
set any_middle [gate OR3x1_ASAP7_75t_R paddr_any_middle [list \
  [dict get $paddr 7] [dict get $paddr 6] [dict get $paddr 5]]]
set any_low [gate OR2x2_ASAP7_75t_R paddr_any_low [list [dict get $paddr 1] [dict get $paddr 0]]]
set zero_outside [gate NOR3x1_ASAP7_75t_R paddr_zero_outside [list $any_high $any_middle $any_low]]

# Start of a transfer in the idle state, as the APB unit decides it
set start [gate AND5x1_ASAP7_75t_R apb_start [list [port_logic_net apb_psel] \
  [register_low "u_apb.state_q\[0\]" state_low_0] [register_low "u_apb.state_q\[1\]" state_low_1] \
  [register_low u_apb.pready_q pready_low] [register_low "u_reset_ctrl.apb_retime_q\[1\]" apb_rst_low]]]

# Counter write with the core out of reset: state APB_CORE, no response yet
set write_core [gate AND5x1_ASAP7_75t_R apb_counter_write [list $start $pwrite $zero_outside \
  [dict get $paddr 4] [register_low "u_reset_ctrl.core_pclk_retime_q\[1\]" core_rst_pclk_low]]]
set write_core_low [gate INVx1_ASAP7_75t_R apb_counter_write_low [list $write_core]]
gate_data "u_apb.state_q\[1\]" or $write_core $write_core_low state_next_1
gate_data "u_apb.state_q\[0\]" and $write_core_low $write_core state_next_0
gate_data u_apb.pready_q and $write_core_low $write_core pready_next
gate_data u_apb.pslverr_q and $write_core_low $write_core pslverr_next

# ID read: version 2 in bits 3:0 in place of 1
set not_id [gate OR4x1_ASAP7_75t_R paddr_not_id [list $pwrite [dict get $paddr 4] [dict get $paddr 3] [dict get $paddr 2]]]
set id_bits [gate INVx1_ASAP7_75t_R paddr_id_bits [list $not_id]]
set id_read [gate AND3x1_ASAP7_75t_R id_read [list $start $zero_outside $id_bits]]
set id_read_low [gate INVx1_ASAP7_75t_R id_read_low [list $id_read]]
gate_data "u_apb.prdata_q\[0\]" and $id_read_low $id_read prdata_next_0
gate_data "u_apb.prdata_q\[1\]" or $id_read $id_read_low prdata_next_1

# Take out the new gates that nothing reads, such as a complement that no change used
set unused 1
while {$unused} {
  set unused 0
  foreach name $new_cells {
    if {[llength [get_pins -quiet -of_objects [get_nets ${name}_y] -filter "direction==input"]] == 0} {
      delete_instance $name
      delete_net ${name}_y
      set new_cells [lsearch -all -inline -not -exact $new_cells $name]
      set unused 1
    }
  }
}
puts "eco: [llength $new_cells] cells added"

# ---------------------------------------------------------------------------
# Placement of the new cells

# Place each new cell at the mean of the cells that it connects, new ones included
proc neighbours {name} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -of_objects $net] {
      set cell [get_full_name [get_cells -of_objects $other]]
      if {$cell ne $name} {
        lappend found $cell
      }
    }
  }
  return [lsort -unique $found]
}

set targets [dict create]
foreach name $new_cells {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach other [neighbours $name] {
    if {[lsearch -exact $new_cells $other] >= 0} continue
    lassign [[$block findInst $other] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  dict set targets $name [list [expr {$count ? $sum_x / $count : -1}] [expr {$count ? $sum_y / $count : -1}] $count]
}
for {set round 0} {$round < 6} {incr round} {
  foreach name $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $name] {
      if {[dict exists $targets $other]} {
        lassign [dict get $targets $other] x y known
        if {$x < 0} continue
      } else {
        lassign [[$block findInst $other] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
  }
}

# Runs of abutting fill cells in each row, as {x_min x_max y orient {cells}}
proc fill_runs {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max orient inst
      if {[llength $run] && [lindex $run 1] == $x_min} {
        lset run 1 $x_max
        lset run 4 [concat [lindex $run 4] [list $inst]]
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list $x_min $x_max $y $orient [list $inst]]
      }
    }
    lappend runs $run
  }
  return $runs
}

# Put a new cell into the nearest run of fill that is wide enough, taking out only
# the fill cells under it
proc place_in_fill {name target_x target_y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set best -1
  set best_distance 0
  set index 0
  foreach run $::runs {
    lassign $run x_min x_max y orient cells
    if {$x_max - $x_min >= $width} {
      set x [expr {min(max($target_x - $width / 2, $x_min), $x_max - $width)}]
      set x [expr {$x_min + (($x - $x_min) / $site) * $site}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_x $x
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "eco: no free sites for $name"
  }

  # Take out the fill under the cell, and keep what is left on each side as runs
  lassign [lindex $::runs $best] x_min x_max y orient cells
  set left {}
  set right {}
  foreach fill $cells {
    set box [$fill getBBox]
    if {[$box xMax] <= $best_x} {
      lappend left $fill
    } elseif {[$box xMin] >= $best_x + $width} {
      lappend right $fill
    } else {
      odb::dbInst_destroy $fill
      incr ::fills_removed
    }
  }
  set pieces {}
  if {[llength $left]} {
    lappend pieces [list $x_min [[[lindex $left end] getBBox] xMax] $y $orient $left]
  }
  if {[llength $right]} {
    lappend pieces [list [[[lindex $right 0] getBBox] xMin] $x_max $y $orient $right]
  }
  set ::runs [lreplace $::runs $best $best {*}$pieces]

  $inst setOrient $orient
  $inst setLocation $best_x $y
  $inst setPlacementStatus PLACED
  return [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
}

# Legalize the cells that the start layout lacks, with its own cells and the fill locked
proc lock_and_legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set fill [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
    if {!$fill && ![dict exists $::start_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held [list $inst [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach entry $held {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved cells of the start layout moved"
  }
}

set fills_removed 0
set runs [fill_runs]
foreach name $new_cells {
  lassign [dict get $targets $name] x y
  set distance [place_in_fill $name [expr {round($x)}] [expr {round($y)}]]
  if {$distance > 5.0} {
    puts [format "eco: %s placed %.1f um from its target" $name $distance]
  }
}
puts "eco: $fills_removed fill cells taken out under the new cells"

# Check the places: every other cell is locked and keeps its place
lock_and_legalize

# ---------------------------------------------------------------------------
# Routing of the touched nets

# Route again every net whose pins changed, and the new ones
proc route_touched {} {
  set touched 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $::shapes_before $name] && [dict get $::shapes_before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  return $touched
}

set touched [route_touched]
puts "eco: $touched nets routed again"
filler_placement $fill_masters
global_connect
check_placement

# Extract and time the changed layout
proc extract_and_report {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco1.spef
  read_extraction $::env(RESULTS_DIR)/eco1.spef
  slack_report $label
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set ::eco_over [regexp -all {VIOLATED} $limits]
  puts "eco: $::eco_over pins over a slew, load or fanout limit"
}
extract_and_report "after the change"

# ---------------------------------------------------------------------------
# Routed repair, only where the extraction shows a miss

# Put each cell that the repair added into the fill nearest to where the repair put it
proc place_repair_cells {placed} {
  set ::runs [fill_runs]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] || [lsearch -exact $placed $name] >= 0} continue
    if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0} continue
    lassign [$inst getLocation] x y
    place_in_fill $name $x $y
    incr count
  }
  lock_and_legalize
  return $count
}

# Show the worst paths, for the record
proc path_report {} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
  }
  report_checks -path_delay min -corner fast -fields {slew cap fanout}
}

# Repair on the start layout's cells is barred: only new cells are sized, and
# buffers and delay cells are added, so that no start cell changes or moves
set hold_margin 10
if {$eco_setup < 0 || $eco_hold < $hold_margin || $eco_over > 0} {
  path_report
  set shapes_before [net_shapes]
  set placed [$block getInsts]
  set placed_names {}
  foreach inst $placed {
    lappend placed_names [$inst getName]
  }
  global_route -start_incremental
  read_extraction $::env(RESULTS_DIR)/eco1.spef
  set_dont_touch [get_cells [dict keys $start_cells]]
  if {$eco_over > 0} {
    repair_design_helper
  }
  if {$eco_setup < 0} {
    repair_timing_helper -setup
  }
  if {$eco_hold < $hold_margin} {
    set ::env(HOLD_SLACK_MARGIN) $hold_margin
    repair_timing_helper -hold {*}$::env(PNT_HOLD_MISSED_ONLY)
  }
  unset_dont_touch [get_cells [dict keys $start_cells]]
  puts "eco: [place_repair_cells $placed_names] cells added by the repair"
  puts "eco: [route_touched] nets routed again after the repair"
  filler_placement $fill_masters
  global_connect
  check_placement
  extract_and_report "after the repair"
}
path_report

# ---------------------------------------------------------------------------
# Summary and the changed layout

# Count the cells added and removed against the start layout, by master
set kinds [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_masters $master] >= 0} continue
  if {[dict exists $start_cells [$inst getName]]} {
    incr kept
  } else {
    dict incr kinds $master
  }
}
set added 0
foreach master [lsort [dict keys $kinds]] {
  puts "eco: added [dict get $kinds $master] $master"
  incr added [dict get $kinds $master]
}
set removed [expr {[dict size $start_cells] - $kept}]
puts "eco: $added cells added, $removed removed"
if {$removed} {
  error "eco: $removed cells of the start layout removed"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
