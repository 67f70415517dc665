set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# routed block without the supply grid and fill
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
