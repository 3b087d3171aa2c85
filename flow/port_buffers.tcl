# Input port buffers

# Timing-driven global placement takes out the buffers that it counts as inner
# before it buffers again, and on this netlist it takes the port buffers of
# both resets with them. Put a buffer back on every data and reset input that
# lost its own, and keep it from later repairs. A repair buffer standing in for
# the port's own is no port buffer: a later repair may take it out again, as
# one did on rst_n. Clocks and the scan ports are left as the port buffering
# and the scan stitch leave them.
set block [ord::get_db_block]
set restored {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk pclk} || [string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]
        && ([string match input* [$inst getName]] || [string match port_buffer_* [$inst getName]])} continue
  }

  # Stand the buffer at the pin
  set name [$bterm getName]
  # Bus bits name the buffer without brackets, which the parasitics' readers escape
  set label [string map {[ _ ] {}} $name]
  set pins [$bterm getBBox]
  set x [expr {([$pins xMin] + [$pins xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$pins yMin] + [$pins yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_R \
    -buffer_name "port_buffer_$label" -net_name "port_$label" -location [list $x $y]]
  set_dont_touch $buffer
  lappend restored $name
}
puts "port buffers: [llength $restored] restored[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]"
