# Clock branches of the transmit stages

# The transmit ports are timed from the mean clock arrival, which the checks
# take early against a late register clock at the inputs and late against an
# early register clock at the outputs. A balanced tree so leaves every input
# about 25 ps short of hold and every output a few picoseconds short, and hold
# repair puts a delay cell on each of the 512 bits, which toggle in every
# workload. Give each stage a branch of its own: a root buffer beside a tap of
# the tree drives the wire to a branch buffer amid the stage, which drives a
# few leaf buffers. The first stage is to lead the mean by about 35 ps at the
# slow corner and the second to trail it by about 20 ps (the grade table's
# figures), each inside the 5% of the period that sign-off allows port
# registers. The tap and the two buffer sizes are chosen nearest to that while
# no other register moves by more than 4 ps, and the tree's buffers that
# clocked only the stage are removed. Uses the procs of macro_clocks.tcl.
source [file join $::env(PNT_FLOW_DIR) .. constraints pnt_grades.tcl]
set ::stage_other_shift 4.0
set ::stage_offset_limit [expr {double($grade(tx_offset_limit))}]
set ::stage_leaf_count 8
set ::stage_leaf_cell BUFx12f_ASAP7_75t_R
set ::stage_root_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::stage_branch_cells {BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin clk $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc pin_range {pins corner offset} {
  set values [lmap pin $pins {expr {[pin_arrival $pin clk $corner] - $offset}}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc register_mean {corner} {
  set registers [dict get [::clock_arrival::sinks clk] $corner]
  return [expr {[tcl::mathop::+ {*}[dict values $registers]] / double([dict size $registers])}]
}

proc center_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

proc new_clock_buffer {master name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Try each tap with each size of root and branch buffer, and keep the one nearest
# the target that keeps the stage inside the limit and moves no other register much
proc try_taps {label root branch taps sample others target mean} {
  set block [ord::get_db_block]
  set best {}
  set best_error {}
  foreach name $taps {
    set tap [$block findNet $name]
    if {$tap eq "NULL"} continue
    set driver [net_driver $tap]
    if {$driver eq {}} continue
    [$root findITerm A] disconnect
    [$root findITerm A] connect $tap
    $root setLocation {*}[[$driver getInst] getLocation]
    foreach root_cell $::stage_root_cells {
      $root swapMaster [[ord::get_db] findMaster $root_cell]
      foreach branch_cell $::stage_branch_cells {
        $branch swapMaster [[ord::get_db] findMaster $branch_cell]
        estimate_parasitics -placement
        set arrival [mean_pin_arrival $sample slow]
        set moved 0.0
        dict for {pin before} $others {
          set moved [expr {max($moved, abs([pin_arrival $pin clk slow] - $before))}]
        }
        puts [format "transmit clock: %s stage, tap %s, root %s, branch %s, %+.1f ps from the target, others moved %.1f ps" \
          $label $name $root_cell $branch_cell [expr {$arrival - $target}] $moved]
        if {abs($arrival - $mean) > $::stage_offset_limit - 4.0 || $moved > $::stage_other_shift} continue
        set error [expr {abs($arrival - $target)}]
        if {$best_error ne {} && $error >= $best_error} continue
        set best [list $name $root_cell $branch_cell $moved]
        set best_error $error
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 751 "transmit clock: no tap of the tree keeps the $label stage inside the limit"
  }
  lassign $best name root_cell branch_cell
  set tap [$block findNet $name]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $tap
  $root setLocation {*}[[[net_driver $tap] getInst] getLocation]
  $root swapMaster [[ord::get_db] findMaster $root_cell]
  $branch swapMaster [[ord::get_db] findMaster $branch_cell]
  return $best
}

proc stage_branch {label pattern prefix offset} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean_slow [register_mean slow]

  # Flops of the stage from west to east, with their leaves and the taps above them
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set pins [lmap inst $flops {get_pins "[$inst getName]/CLK"}]
  set sample [lmap index [lsearch -all $pins *] {if {$index % 8} continue; lindex $pins $index}]
  lassign [pin_range $pins slow $mean_slow] first_early first_late

  set old_leaves {}
  set taps {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $old_leaves [$net getName]] >= 0} continue
    lappend old_leaves [$net getName]
    set driver [net_driver $net]
    while {$driver ne {} && [is_tree_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      if {[lsearch -exact $taps [$net getName]] < 0} {
        lappend taps [$net getName]
      }
      set driver [net_driver $net]
    }
  }

  # Build the branch and move the flops onto its leaves
  set root [new_clock_buffer [lindex $::stage_root_cells 0] "${prefix}_root" [center_of $flops]]
  set branch [new_clock_buffer [lindex $::stage_branch_cells end] "${prefix}_branch" [center_of $flops]]
  [$branch findITerm A] connect [[$root findITerm Y] getNet]
  set group_size [expr {int(ceil([llength $flops] / double($::stage_leaf_count)))}]
  for {set index 0} {$index < $::stage_leaf_count} {incr index} {
    set group [lrange $flops [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
    if {$group eq {}} continue
    set leaf [new_clock_buffer $::stage_leaf_cell "${prefix}_leaf_$index" [center_of $group]]
    [$leaf findITerm A] connect [[$branch findITerm Y] getNet]
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$leaf findITerm Y] getNet]
    }
  }

  # Remove the old branches that now clock nothing, and take the arrivals that the
  # removal leaves, at every fifth other register, as those that the branch is not to move
  set removed [llength [$block getInsts]]
  foreach name $old_leaves {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_branch $net
    }
  }
  set removed [expr {$removed - [llength [$block getInsts]]}]
  estimate_parasitics -placement
  set others {}
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [lsearch -exact $pins $pin] >= 0} continue
    if {[incr count] % 5} continue
    dict set others $pin [pin_arrival $pin clk slow]
  }
  set target [expr {$mean_slow + $offset}]
  lassign [try_taps $label $root $branch $taps $sample $others $target $mean_slow] tap root_cell branch_cell moved

  # Report the offset at both corners
  estimate_parasitics -placement
  set mean_slow [register_mean slow]
  set mean_fast [register_mean fast]
  lassign [pin_range $pins slow $mean_slow] slow_early slow_late
  lassign [pin_range $pins fast $mean_fast] fast_early fast_late
  puts [format "transmit clock: %s stage %+.1f to %+.1f ps from the mean at the slow corner before" \
    $label $first_early $first_late]
  puts [format "transmit clock: %s stage, %d tree buffers that clocked only the stage removed" $label $removed]
  puts [format "transmit clock: %s stage, root %s on %s, branch %s, %d leaves of %s, other registers moved up to %.1f ps" \
    $label $root_cell $tap $branch_cell $::stage_leaf_count $::stage_leaf_cell $moved]
  puts [format "transmit clock: %s stage %+.1f to %+.1f ps from the mean at the slow corner, %+.1f to %+.1f at the fast" \
    $label $slow_early $slow_late $fast_early $fast_late]
  foreach value [list $slow_early $slow_late $fast_early $fast_late] {
    if {abs($value) >= $::stage_offset_limit} {
      utl::error FLW 752 "transmit clock: the $label stage is $::stage_offset_limit ps or more from the mean"
    }
  }
}

stage_branch first {u_tx_pipe.stage1_*} tx_clock1 [expr {-double($grade(tx_first_lead))}]
stage_branch second {u_tx_pipe.stage2_*} tx_clock2 [expr {double($grade(tx_second_lag))}]
