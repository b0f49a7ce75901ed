# Layout picture

# Read the kit, the SRAM and lane abstracts, then the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $::env(PICTURE_MACROS) {
  read_lef $platform/$macro.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Write the picture
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
