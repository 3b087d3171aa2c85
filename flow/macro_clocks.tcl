# Early clocks at the SRAM macros

# Each macro's clock pin is to lead the mean register arrival by about this much at the
# fast corner, so that the macros' 50 ps input hold is met by the tree and not by cells
# on every input. The tree builder balances the macros with the registers, so the lead
# is made here: the buffers between a macro and its gate are taken out, the gate is
# sized up, and a gate that clocks the macro alone is fed through a buffer of its own
# from higher up its branch.
set macro_clock_lead 40.0
set ::lead_corner fast

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_arrival {iterm} {
  return [pin_arrival [iterm_pin $iterm] clk $::lead_corner]
}

proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}

# Sink pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Remove tree buffers left without loads, walking up from a net
proc remove_dead_branch {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq {} || ![is_tree_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc move_pin {iterm net} {
  set old_net [$iterm getNet]
  if {$old_net eq $net} return
  $iterm disconnect
  $iterm connect $net
  remove_dead_branch $old_net
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
estimate_parasitics -placement
set registers [dict get [::clock_arrival::sinks clk] $::lead_corner]
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / double([dict size $registers])}]
set target [expr {$mean - $macro_clock_lead}]
puts [format "macro clocks: register mean %.1f ps at the %s corner, macro target %.1f ps" $mean $::lead_corner $target]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Feeds stand a few rows off their tap's buffer, each on rails of its own: on one
# netlist all eleven feeds and two leaf buffers of the block clock shared a few
# rail spans, and that cluster set the worst static drop of the block
set feed_rows {2 -2 4 -4 6 -6 8 -8 10 -10 12 -12 14 -14 16 -16}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

set added 0
foreach inst $macros {
  foreach pin_name {clk wclk} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set first_arrival [iterm_arrival $clock_pin]

    # Find the macro's own gate above the tree's buffers
    set driver [net_driver [$clock_pin getNet]]
    while {$driver ne {} && [is_tree_buffer [$driver getInst]]} {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq {} || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 741 "macro clocks: [$inst getName]/$pin_name is not driven by a clock gate"
      continue
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]

    # Hang the macro on its gate's output, and size the gate for the macro's 25 fF clock pin
    move_pin $clock_pin [$driver getNet]
    $gate swapMaster $gate_master
    estimate_parasitics -placement
    set best_arrival [iterm_arrival $clock_pin]
    set best_net [$driver getNet]

    # Feed a gate that clocks the macro alone from higher up, one step at a time until
    # the target is passed, and keep the step nearest to it
    if {[llength [tree_sinks [$driver getNet]]] == 1 && $best_arrival > $target} {
      set leaf [$gate_clock getNet]
      set buffer_master [[[net_driver $leaf] getInst] getMaster]
      set feed [odb::dbInst_create $block $buffer_master "macro_clock_[incr added]"]
      set feed_net [odb::dbNet_create $block "macro_clock_net_$added"]
      $feed_net setSigType CLOCK
      [$feed findITerm Y] connect $feed_net
      [$feed findITerm A] connect $leaf
      $gate_clock disconnect
      $gate_clock connect $feed_net
      set tap $leaf
      set best_tap {}
      while {1} {
        set tap_driver [net_driver $tap]
        if {$tap_driver eq {} || ![is_tree_buffer [$tap_driver getInst]]} break
        set tap [[[$tap_driver getInst] findITerm A] getNet]
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $tap
        lassign [[$tap_driver getInst] getLocation] tap_x tap_y
        $feed setLocation $tap_x $tap_y
        $feed setPlacementStatus PLACED
        estimate_parasitics -placement
        set arrival [iterm_arrival $clock_pin]
        if {abs($arrival - $target) < abs($best_arrival - $target)} {
          set best_arrival $arrival
          set best_tap $tap
        }
        if {$arrival < $target} break
      }

      # Keep the best tap, or go back to the gate's own leaf
      [$feed findITerm A] disconnect
      if {$best_tap eq {}} {
        $gate_clock disconnect
        $gate_clock connect $leaf
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
        incr added -1
      } else {
        [$feed findITerm A] connect $best_tap
        set best_net $best_tap
        remove_dead_branch $leaf
        lassign [[[net_driver $best_tap] getInst] getLocation] tap_x tap_y
        set offset [lindex $feed_rows [expr {($added - 1) % [llength $feed_rows]}]]
        set feed_y [expr {$tap_y + $offset * $row_height}]
        set feed_y [expr {max([$core yMin], min([$core yMax] - $row_height, $feed_y))}]
        $feed setLocation $tap_x $feed_y
      }
      estimate_parasitics -placement
      set best_arrival [iterm_arrival $clock_pin]
    }
    puts [format "macro clocks: %-36s %+6.1f ps from the mean, now %+6.1f ps, fed from %s" \
      "[$inst getName]/$pin_name" [expr {$first_arrival - $mean}] [expr {$best_arrival - $mean}] [$best_net getName]]
  }
}
puts "macro clocks: $added gates fed from higher up their branches"
