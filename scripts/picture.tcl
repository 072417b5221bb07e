# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Save the picture without the power grid and the rails
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Layers/M1 false
  Layers/M2 false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE_OUT)
puts "picture: $::env(PICTURE_OUT)"
