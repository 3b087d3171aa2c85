# Picture of the placed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the power grid, which would hide the cells
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/* false} $::env(IMAGE_FILE)
