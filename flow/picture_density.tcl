set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the routed block with the placement density of its cells (macros count as full); wires, supply
# and fill are left out
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -width $::env(PICTURE_WIDTH) -area $die_area \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
