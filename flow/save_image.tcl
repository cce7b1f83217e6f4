# Layout picture of a saved DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

save_image -width $::env(LAYOUT_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
