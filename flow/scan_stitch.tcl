# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set pclk_chains $::env(SCAN_PCLK_CHAINS)
set band [expr {round(10.0 * $dbu)}]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# A flop whose data comes from a flop of the other clock, through at most a few gates
# such as its synchronous reset, is a synchronizer's first stage
proc first_stage {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set driver [$candidate getInst]
        if {[[$driver getMaster] isSequential]} {
          set clock [$driver findITerm CLK]
          if {$clock ne "NULL" && [clock_port $clock] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Sort instances in rows of 10 um, west to east and back
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Sort flops by the net that clocks them, the groups in a snake by their centres and
# each group in a snake of its own. Neighbours in a chain then mostly share a branch
# of the clock tree, so shift paths see little skew and need few hold cells.
proc by_clock_net {insts band} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    set row [expr {$y / $count / $band}]
    set key [expr {$row % 2 ? -$x / $count : $x / $count}]
    lappend keyed [list $row $key $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[snake [dict get $groups [lindex $item 2]] $band]
  }
  return $ordered
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Collect the scan flops by clock
set flops [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    utl::error FLW 721 "scan stitch: [$inst getName] is clocked from '$domain', not clk or pclk"
  }
  dict lappend flops $domain $inst
  if {[first_stage $inst $domain]} {
    lappend first_stages $inst
  }
}
puts "scan stitch: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops pclk]] on pclk,\
  [llength $first_stages] synchronizer first stages"

# Cut each clock's order into equal chains, pclk last
set chains {}
foreach {domain count} [list clk [expr {$chain_count - $pclk_chains}] pclk $pclk_chains] {
  set ordered [by_clock_net [dict get $flops $domain] $band]
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * $total / $count}]
    set to [expr {($i + 1) * $total / $count - 1}]
    set chain [lrange $ordered $from $to]
    if {[llength $chain] == 0} {
      utl::error FLW 722 "scan stitch: chain [llength $chains] on $domain is empty"
    }

    # Move a synchronizer's first stage off the end of the chain
    for {set k [expr {[llength $chain] - 1}]} {$k > 0 && [lsearch -exact $first_stages [lindex $chain end]] >= 0} {incr k -1} {
      set last [lindex $chain end]
      set chain [lreplace $chain end end]
      set chain [linsert $chain [expr {$k - 1}] $last]
    }
    if {[lsearch -exact $first_stages [lindex $chain end]] >= 0} {
      utl::error FLW 723 "scan stitch: chain [llength $chains] can only end on a synchronizer"
    }
    lappend chains [list $domain $chain]
  }
}

# Join each chain from scan_in to scan_out
set report [open $::env(WORK_HOME)/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl; chain, clock, flops, inverting, first flop, last flop"
set index 0
foreach item $chains {
  lassign $item domain chain
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 724 "scan stitch: no port scan_in or scan_out for chain $index"
  }

  # Start at the input port
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Drive the output port from the last flop through a buffer of its own, in place of
  # the tie that synthesis left there and any buffer behind it
  set port_net [$out_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    $out_term connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set old_driver [$iterm getInst]
    set tie_net NULL
    if {[$old_driver findITerm A] ne "NULL"} {
      set tie_net [[$old_driver findITerm A] getNet]
    }
    odb::dbInst_destroy $old_driver
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] "scan_out_buf_$index"]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $port_net
  $port_buffer setLocation {*}[[lindex $chain end] getLocation]
  $port_buffer setPlacementStatus PLACED

  # Each SDFH stage inverts its scan data
  set length [llength $chain]
  puts $report "$index $domain $length [expr {$length % 2}] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "scan stitch: chain $index on $domain, $length flops"
  incr index
}
close $report

# The repair after the floorplan has buffered scan_en into a tree, because it drives
# every scan flop and clock gate; stop if the port still drives them itself
set enable_net [[$block findBTerm scan_en] getNet]
set port_fanout [llength [$enable_net getITerms]]
if {$port_fanout > 32} {
  utl::error FLW 725 "scan stitch: scan_en drives $port_fanout pins with no buffer tree"
}
puts "scan stitch: scan_en drives $port_fanout pins at its port"
