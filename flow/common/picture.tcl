# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# Read the views and the design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
set def placed.def
if {[info exists ::env(DEF)]} { set def $::env(DEF) }
read_def $build/$def

# Draw cells, macros, pins and regions without the grid
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
