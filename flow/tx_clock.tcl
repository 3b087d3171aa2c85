# Early clock branch of the first transmit stage

# The transmit inputs may change at the mean clock arrival, which the check
# takes early while it takes the first stage's own arrival late, so a balanced
# tree leaves every input about 25 ps short of hold at both corners and hold
# repair puts delay cells on all 256 of them. Give the first stage a branch of
# its own: a root buffer beside a tap of the tree drives the wire to a branch
# buffer amid the stage, which drives a few leaf buffers. The tap and the two
# sizes are those that lead the mean by nearest to 35 ps at the slow corner
# while moving no other register by more than 4 ps. The lead stays under 42 ps, inside the 45 ps (5% of the
# period) that sign-off allows port registers. The tree's buffers that served
# only the first stage are then removed. Uses the procs of macro_clocks.tcl.
set stage1_clock_lead 35.0
set stage1_lead_limit 42.0
set ::stage1_other_shift 4.0
set stage1_leaf_count 8
set stage1_leaf_cell BUFx12f_ASAP7_75t_R
set stage1_root_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set stage1_branch_cells {BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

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

set block [ord::get_db_block]
estimate_parasitics -placement
set mean_slow [register_mean slow]
set mean_fast [register_mean fast]

# First-stage flops from west to east, with their leaves and the taps above them
set flops {}
foreach inst [$block getInsts] {
  if {[string match {u_tx_pipe.stage1_*} [$inst getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
set pins [lmap inst $flops {get_pins "[$inst getName]/CLK"}]
set sample [lmap index [lsearch -all $pins *] {if {$index % 8} continue; lindex $pins $index}]
lassign [pin_range $pins slow $mean_slow] first_early first_late

# Every fifth other register, to see that the branch moves none of them
set others {}
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro] || [string match {u_tx_pipe.stage1_*} [get_full_name $inst]]} continue
  if {[incr count] % 5} continue
  dict set others $pin [pin_arrival $pin clk slow]
}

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
set root [new_clock_buffer [lindex $stage1_root_cells 0] tx_clock_root [center_of $flops]]
set branch [new_clock_buffer [lindex $stage1_branch_cells end] tx_clock_branch [center_of $flops]]
[$branch findITerm A] connect [[$root findITerm Y] getNet]
set group_size [expr {int(ceil([llength $flops] / double($stage1_leaf_count)))}]
for {set index 0} {$index < $stage1_leaf_count} {incr index} {
  set group [lrange $flops [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
  if {$group eq {}} continue
  set leaf [new_clock_buffer $stage1_leaf_cell "tx_clock_leaf_$index" [center_of $group]]
  [$leaf findITerm A] connect [[$branch findITerm Y] getNet]
  foreach inst $group {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm Y] getNet]
  }
}

# Try each tap with each size of root and branch buffer, and keep the one nearest
# the target that moves no other register by more than a few picoseconds
proc try_taps {root branch taps root_cells branch_cells sample others target floor} {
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
    foreach root_cell $root_cells {
      $root swapMaster [[ord::get_db] findMaster $root_cell]
      foreach branch_cell $branch_cells {
        $branch swapMaster [[ord::get_db] findMaster $branch_cell]
        estimate_parasitics -placement
        set arrival [mean_pin_arrival $sample slow]
        set moved 0.0
        dict for {pin before} $others {
          set moved [expr {max($moved, abs([pin_arrival $pin clk slow] - $before))}]
        }
        puts [format "transmit clock: tap %s, root %s, branch %s, first stage %+.1f ps from the target, others moved %.1f ps" \
          $name $root_cell $branch_cell [expr {$arrival - $target}] $moved]
        if {$arrival < $floor || $moved > $::stage1_other_shift} continue
        set error [expr {abs($arrival - $target)}]
        if {$best_error ne {} && $error >= $best_error} continue
        set best [list $name $root_cell $branch_cell $moved]
        set best_error $error
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 751 "transmit clock: no tap of the tree keeps the first stage inside the lead limit"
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
set target [expr {$mean_slow - $stage1_clock_lead}]
set floor [expr {$mean_slow - $stage1_lead_limit + 4.0}]

# Remove the old branches that now clock nothing, and take the arrivals that the
# removal leaves as those that the branch is not to move
set removed [llength [$block getInsts]]
foreach name $old_leaves {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_branch $net
  }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
[$root findITerm A] disconnect
estimate_parasitics -placement
set shift 0.0
dict for {pin before} $others {
  set now [pin_arrival $pin clk slow]
  set shift [expr {max($shift, abs($now - $before))}]
  dict set others $pin $now
}
lassign [try_taps $root $branch $taps $stage1_root_cells $stage1_branch_cells $sample $others $target $floor] \
  tap root_cell branch_cell moved
estimate_parasitics -placement

# Report the lead at both corners
set mean_slow [register_mean slow]
set mean_fast [register_mean fast]
lassign [pin_range $pins slow $mean_slow] slow_early slow_late
lassign [pin_range $pins fast $mean_fast] fast_early fast_late
puts [format "transmit clock: first stage %+.1f to %+.1f ps from the mean at the slow corner before" \
  $first_early $first_late]
puts [format "transmit clock: %d tree buffers that clocked only the first stage removed, other registers moved up to %.1f ps" \
  $removed $shift]
puts [format "transmit clock: root %s on %s, branch %s, %d leaves of %s, other registers moved up to %.1f ps more" \
  $root_cell $tap $branch_cell $stage1_leaf_count $stage1_leaf_cell $moved]
puts [format "transmit clock: first stage %+.1f to %+.1f ps from the mean at the slow corner, %+.1f to %+.1f at the fast" \
  $slow_early $slow_late $fast_early $fast_late]
if {$slow_early < -$stage1_lead_limit || $fast_early < -$stage1_lead_limit} {
  utl::error FLW 752 "transmit clock: the first stage leads the mean by $stage1_lead_limit ps or more"
}
