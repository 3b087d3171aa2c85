# Picture of the layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw the die exactly, so that marks can be laid over the picture by coordinate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Leave out the power grid, which would hide the cells, and the signal wires too unless asked
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE_FILE)
} else {
  save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/* false} $::env(IMAGE_FILE)
}
