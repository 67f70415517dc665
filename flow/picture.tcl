set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $build/mre_slice_groute.def

# cells, macros and the supply grid; the congestion map is drawn from the router's report
save_image -width 2400 -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  $build/mre_slice_layout.png
