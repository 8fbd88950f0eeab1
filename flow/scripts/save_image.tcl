set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Rails and straps would cover the cells of a placed layout, so their
# layers are hidden unless IMAGE_HIDDEN names others. The default
# resolution gives an image too large to write, so it is set in um a pixel.
set hidden {}
set hidden_layers {M1 M2 M5 V1 V2 V3 V4}
if {[info exists ::env(IMAGE_HIDDEN)]} {
  set hidden_layers $::env(IMAGE_HIDDEN)
}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_FILE)
