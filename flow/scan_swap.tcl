# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable reaches every scan flop; the chains are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Plain flops and their scan twins. SDFH has only QN, which follows D like DFFHQN's QN
# does, so a flop with a true Q output gets an inverter on its D pin instead.
set twins {
  DFFHQNx1 {SDFHx1 0} DFFHQNx2 {SDFHx2 0} DFFHQNx3 {SDFHx3 0} DFFHQx4 {SDFHx4 1}
  DFFLQNx1 {SDFLx1 0} DFFLQNx2 {SDFLx2 0} DFFLQNx3 {SDFLx3 0} DFFLQx4 {SDFLx4 1}
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} continue
  if {![[$inst getMaster] isSequential] || [string match ICG* $base]} continue
  if {![dict exists $twins $base]} {
    lappend kept "[$inst getName] ($base)"
    continue
  }
  lassign [dict get $twins $base] twin invert
  set twin_master [$db findMaster ${twin}_$flavour]
  if {$twin_master eq "NULL"} {
    utl::error FLW 711 "scan swap: no master ${twin}_$flavour"
  }

  # Note the connections, then rebuild the flop under its own name
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output [expr {$invert ? "Q" : "QN"}]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }

  # Invert the data of a flop that had a true output
  if {$invert} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavour] "${name}_scan_inv"]
    set inverted_net [odb::dbNet_create $block "${name}_scan_d"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    [$flop findITerm D] connect $inverted_net
    incr inverted
  } else {
    [$flop findITerm D] connect $data_net
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, $inverted of them with an inverted data input"
puts "scan swap: [llength $kept] sequential cells kept out of the chains"
foreach item $kept {
  puts "scan swap:   $item"
}

# Open every clock gate in shift, so that the flops behind it shift too.
# Synthesis ties the test enable of the gates that it infers low.
set released {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend released $net
  }
  $test_enable connect $scan_enable
  incr gates
}

# Remove the ties that drive nothing now
set removed 0
foreach net [lsort -unique $released] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach tie $ties {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 712 "scan swap: [$tie getName] drove the test enable of a clock gate"
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan swap: $gates clock gates moved to scan_en, $removed ties removed"
