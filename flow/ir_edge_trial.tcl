# Drop trial: strap pairs at the rail ends beside macros, on a copy of the final layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EDGE_DEF_IN)

source [file join [file dirname [info script]] edge_straps.tcl]

write_def $::env(EDGE_DEF_OUT)
