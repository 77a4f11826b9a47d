set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
