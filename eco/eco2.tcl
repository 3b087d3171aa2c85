# Event flag and version 3 in metal

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir [file dirname [file normalize [info script]]]

# Time both corners on the start layout's extraction
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_report {label} {
  foreach corner {slow fast} {
    puts [format "eco2: %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

read_extraction $::env(RESULTS_DIR)/eco_start.spef
slack_report "start layout"

# Record every cell of the start layout, fill included, with its master, place and orientation
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

set start_cells [cell_record]

# Pins of every net, to find the nets that the change touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list "port:[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set pins_before [net_pins]

# ---------------------------------------------------------------------------
# Edits

# Nets whose dont_touch the change clears, to set it again where a spare still hangs on them
set cleared_nets {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin"
  }
  return $iterm
}

# Move one pin to a net. A spare and its tie net carry dont_touch, which the database
# honours, so it is cleared on both for the move and the instance gets it back.
proc rewire {iterm net_name {expected ""}} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$expected ne "" && ($old eq "NULL" || [$old getName] ne $expected)} {
    set found [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    error "eco2: [$inst getName]/[[$iterm getMTerm] getName] is on $found, the plan expects $expected"
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::cleared_nets [$old getName]
    }
    $iterm disconnect
  }
  set net [find_net $net_name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::cleared_nets $net_name
  }
  $iterm connect $net
  $inst setDoNotTouch $protected
}

# A spare gate: its inputs leave the group's tie for the given nets, and its output drives a new net
proc spare_gate {name inputs output} {
  dict for {pin net} $inputs {
    rewire [find_iterm $name $pin] $net
  }
  rewire [find_iterm $name Y] $output
}

# The spare flop: clock, data, scan and its output
proc spare_flop {name output pins} {
  dict for {pin net} $pins {
    rewire [find_iterm $name $pin] $net
  }
  rewire [find_iterm $name QN] $output
}

# Move a load from one net to another
proc move_load {pin old new} {
  set split [string last / $pin]
  rewire [find_iterm [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end]] $new $old
}

# Move the loads of a version bit from its tie to a spare tie of the other value
proc spare_tie {name loads old} {
  set output [expr {[string match *tiehi* $name] ? "H" : "L"}]
  set iterm [find_iterm $name $output]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    rewire $iterm ${name}_net
    set net [$iterm getNet]
  }
  foreach pin $loads {
    move_load $pin $old [$net getName]
  }
  lappend ::ties_used [list $name [[[[ord::get_db_block] findInst $name] getMaster] getName] \
    [expr {$output eq "H" ? "tiehi" : "tielo"}] "version bit" 0.0]
  foreach iterm [[[ord::get_db_block] findNet $old] getITerms] {
    set inst [$iterm getInst]
    lappend ::ties_used [list [$inst getName] [[$inst getMaster] getName] version "released tie" 0.0]
  }
}

set ties_used {}

set edits $eco_dir/eco2_edits_$::env(PNT_GRADE).tcl
puts "eco2: edits from [file tail $edits]"
source $edits

# Set dont_touch again on every cleared net that still ties a spare
set kept_protected 0
foreach name [lsort -unique $cleared_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set ties 0
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set ties 1
    }
  }
  if {$ties} {
    $net setDoNotTouch 1
    incr kept_protected
  }
}
puts "eco2: dont_touch cleared on [llength [lsort -unique $cleared_nets]] nets and set again on $kept_protected tie nets"

# The chain that takes the flag grows by one flop and one inversion
lassign $scan_chain chain_index chain_previous chain_following
set chain_file $::env(WORK_HOME)/scan_chains.txt
set channel [open $chain_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set updated {}
set found 0
foreach line $lines {
  if {[string index $line 0] ne "#" && [lindex $line 0] == $chain_index} {
    lassign $line index clock length inverting first last
    set line "$index $clock [expr {$length + 1}] [expr {1 - $inverting}] $first $last"
    set found 1
    puts "eco2: chain $index is now [expr {$length + 1}] flops long, with $flag_flop between $chain_previous and $chain_following"
  }
  lappend updated $line
}
if {!$found} {
  error "eco2: chain $chain_index is not in $chain_file"
}
set channel [open $chain_file w]
puts $channel [join $updated \n]
close $channel

# Record the spares used, with kind and distance, for the spare check and the hand-off list
set channel [open $::env(WORK_HOME)/eco2_spares_used.csv w]
puts $channel "name,cell,kind,role,distance_um"
foreach entry [concat $spares_used $ties_used] {
  puts $channel [join $entry ,]
}
close $channel
foreach entry [concat $spares_used $ties_used] {
  lassign $entry name cell kind role distance
  puts [format "eco2: spare %-22s %-20s %-6s %-20s %5.1f um" $name $cell $kind $role $distance]
}

# ---------------------------------------------------------------------------
# Routing of the touched nets

proc touched_nets {} {
  set touched {}
  dict for {name pins} [net_pins] {
    if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq $pins} continue
    lappend touched $name
  }
  dict for {name pins} $::pins_before {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      lappend touched $name
    }
  }
  return [lsort -unique $touched]
}

set touched [touched_nets]
puts "eco2: [llength $touched] nets touched: $touched"
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the touched nets in a session of their own, in which every other net is held
# as special wiring. The router otherwise moves neighbours whose wires cross the pins
# that the change opens (a tie net of group r36 on the first layout of pnt).
set held_dir $::env(RESULTS_DIR)/eco2_held
file mkdir $held_dir
set channel [open $held_dir/nets.txt w]
puts $channel [join [lsort -unique [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]] \n]
close $channel
write_def $held_dir/edited.def
exec python3 $eco_dir/route_held.py hold --def $held_dir/edited.def --tech-lef $::env(TECH_LEF) \
  --nets $held_dir/nets.txt --out $held_dir/held.def >@ stdout 2>@ stderr
set ::env(HELD_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(HELD_DEF) $held_dir/held.def
set ::env(ROUTED_DEF) $held_dir/routed.def
set ::env(HELD_DRC) $::env(REPORTS_DIR)/eco2_drc.rpt
exec $::env(OPENROAD_EXE) -exit -no_init $eco_dir/route_held.tcl > $held_dir/route.log 2>@ stderr
puts "eco2: [exec grep -E {Number of violations|DRT-} $held_dir/route.log | tail -n 3]"
exec python3 $eco_dir/route_held.py extract --def $held_dir/routed.def --nets $held_dir/nets.txt \
  --out $held_dir/routes.tcl >@ stdout 2>@ stderr

# Write the new wiring into the database, scaled from DEF units
set held_routes [dict create]
source $held_dir/routes.tcl
set scale [expr {$dbu / $held_route_units}]
set tech [[ord::get_db] getTech]
dict for {name paths} $held_routes {
  set net [$block findNet $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name items
    set layer [$tech findLayer $layer_name]
    $encoder newPath $layer ROUTED
    foreach item $items {
      switch [lindex $item 0] {
        point {
          if {[llength $item] == 4} {
            $encoder addPoint [expr {[lindex $item 1] * $scale}] [expr {[lindex $item 2] * $scale}] \
              [expr {[lindex $item 3] * $scale}]
          } else {
            $encoder addPoint [expr {[lindex $item 1] * $scale}] [expr {[lindex $item 2] * $scale}]
          }
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via eq "NULL"} {
            set block_via [$block findVia [lindex $item 1]]
            if {$block_via eq "NULL"} {
              error "eco2: no via [lindex $item 1] for $name"
            }
            $encoder addVia $block_via
          } else {
            $encoder addTechVia $via
          }
        }
        rect {
          $encoder addRect {*}[lmap value [lrange $item 1 4] {expr {$value * $scale}}]
        }
      }
    }
  }
  $encoder end
}
puts "eco2: wiring of [dict size $held_routes] nets written into the database"
global_connect

# No cell of the start layout may be added, removed, moved, resized or turned, fill included
set end_cells [cell_record]
set changed 0
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    puts "eco2: cell $name removed"
    incr changed
  } elseif {[dict get $end_cells $name] ne $entry} {
    puts "eco2: cell $name changed from $entry to [dict get $end_cells $name]"
    incr changed
  }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} {
    puts "eco2: cell $name added"
    incr changed
  }
}
if {$changed} {
  error "eco2: $changed cells of the start layout changed"
}
puts "eco2: every one of [dict size $start_cells] cells kept, fill included"

# Extract and time every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco2.spef
read_extraction $::env(RESULTS_DIR)/eco2.spef
slack_report "after the change"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}

# Paths through the flag
set flag_pins [get_pins $flag_flop/*]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through [get_pins $flag_flop/QN] -format full_clock_expanded
  report_checks -path_delay max -corner $corner -to [get_pins $flag_flop/D] -format full_clock_expanded
  report_checks -path_delay min -corner $corner -to [get_pins $flag_flop/D]
  report_checks -path_delay min -corner $corner -to [get_pins $flag_flop/SI]
  report_checks -path_delay min -corner $corner -through [get_pins $flag_flop/QN]
}

# Clock of the flag: insertion delay and skew against the registers that it talks to.
# Late arrivals are those of the slow corner and early ones those of the fast corner.
proc clock_pin {cell_name} {
  set pattern [string map {[ \\[ ] \\]} $cell_name]
  return [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name==CLK"]
}

set response [get_full_name [get_cells -quiet {u_sequencer.rsp_local_rdata\[3\]*}]]
set launchers {}
foreach min_max {max min} {
  set path [lindex [find_timing_paths -from [get_clocks clk] -to [get_pins $flag_flop/D] -path_delay $min_max] 0]
  lappend launchers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set flag_late [get_property [clock_pin $flag_flop] arrival_max_rise]
set flag_early [get_property [clock_pin $flag_flop] arrival_min_rise]
puts [format "eco2: clock of %s, insertion delay %.1f ps at the slow corner and %.1f ps at the fast corner" \
  $flag_flop $flag_late $flag_early]
foreach {role cell_name} [list response $response "chain previous" $chain_previous "chain following" $chain_following \
    "latest clk launch into D" [lindex $launchers 0] "earliest clk launch into D" [lindex $launchers 1]] {
  set pin [clock_pin $cell_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts [format "eco2: skew against %-22s %-50s %+6.1f ps slow, %+6.1f ps fast" $role $cell_name \
    [expr {$flag_late - $late}] [expr {$flag_early - $early}]]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
