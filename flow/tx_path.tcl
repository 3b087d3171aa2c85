# Transmit crossing

# Timing-driven placement prices every signal wire at the platform's mean
# resistance while the two stage bands are still apart, and buffers the 256
# nets from the first stage to the second although they have over half a
# period of slack. Take those repeaters out and let the first-stage flop
# drive the crossing itself, sized for the slew of the wire over the field.
# The crossing is kept to M5 to M7, which cross the SRAMs and have the least
# resistance, so that it needs no jogs through the channel between them, and
# it is kept from later buffering.
set block [ord::get_db_block]
set stage1_cell SDFHx3_ASAP7_75t_R
set repeaters {}
set crossings {}
set drivers {}
foreach inst [$block getInsts] {
  if {![string match {u_tx_pipe.stage2_*} [$inst getName]]} continue

  # Walk back from the second stage to the first
  set net [[$inst findITerm D] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend repeaters [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq {} || ![string match {u_tx_pipe.stage1_*} [$driver getName]]} {
    utl::error FLW 731 "transmit crossing: [$inst getName] is not fed from the first stage through buffers"
  }
  lappend drivers [$driver getName]
  lappend crossings [$net getName]
}

# Remove the repeaters
if {[llength $repeaters] > 0} {
  remove_buffers [get_cells $repeaters]
}

# Size the first stage for the crossing
foreach name $drivers {
  replace_cell [get_cells $name] $stage1_cell
}

# Route the crossing on M5 to M7 and keep it unbuffered
source $::env(PNT_NET_LAYERS_TCL)
set_net_layers [get_nets $crossings] M5-M7
set_dont_touch [get_nets $crossings]
puts "transmit crossing: [llength $crossings] nets, [llength $repeaters] repeaters removed, first stage $stage1_cell"
