set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the cells that the 1.0 layout lacks, which picture_mark.py outlines
set start [open $::env(PICTURE_START_DEF)]
set start_cells {}
while {[gets $start line] >= 0} {
  if {[regexp {^    - (\S+) (\S+) } $line -> name master] && ![string match FILLER_* $name]} {
    dict set start_cells $name 1
  }
}
close $start
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]]} {
    lappend cells $inst
  }
}
set box [[lindex $cells 0] getBBox]
set left [$box xMin]
set bottom [$box yMin]
set right [$box xMax]
set top [$box yMax]
foreach inst $cells {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr {8 * $units}]
set area [list [expr {double($left - $margin) / $units}] [expr {double($bottom - $margin) / $units}] \
  [expr {double($right + $margin) / $units}] [expr {double($top + $margin) / $units}]]
set die [[ord::get_db_block] getDieArea]
set die_area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

# the whole block with the placement density of its cells (macros count as full), so that a reader sees
# where the logic sits; wires, supply and fill are left out
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -width $::env(PICTURE_WIDTH) -area $die_area \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)

# the register block around the ECO's cells, with the cells and the routed wires
save_image -width $::env(PICTURE_WIDTH) -area $area \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {{Heat Maps/Placement Density} false} \
  $::env(PICTURE_ZOOM_PNG)

# the ECO's cells, in um, for the marks drawn over each picture
foreach {png shown} [list $::env(PICTURE_PNG) $die_area $::env(PICTURE_ZOOM_PNG) $area] {
  set boxes [open $png.boxes w]
  puts $boxes "area $shown"
  foreach inst $cells {
    set box [$inst getBBox]
    puts $boxes "cell [$inst getName] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]"
  }
  close $boxes
}
