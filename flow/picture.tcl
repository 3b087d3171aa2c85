# Picture of the layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the power grid, which would hide the cells, and the signal wires too unless asked
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE_FILE)
} else {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/* false} $::env(IMAGE_FILE)
}
