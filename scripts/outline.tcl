source [file join [file dirname [info script]] read_final.tcl]
source [file join [file dirname [info script]] spare_report.tcl]

set aspect_target 1.5
set aspect_tolerance_pct 1.0
set utilization_target 52.0
set utilization_tolerance 1.0

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set aspect [expr {$die_width / $die_height}]

# utilization, with fill and decap left out
set spares [spare_cells $block]
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[dict exists $spares [$inst getName]]} {
    set spare_area [expr {$spare_area + [$master getWidth] / $units * [$master getHeight] / $units}]
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    puts "error: [$inst getName] is not placed"
    puts FAIL
    exit 1
  }
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr placed
}
if {$placed == 0 || $core_area <= 0} {
  puts "error: no placed instance or no core"
  puts FAIL
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization counts %d cells named spare_, %d of them free, %.1f um2" [dict size $spares] \
  [llength [free_spare_names $spares]] $spare_area]

puts [format "FIGURE die_width_um %.2f" $die_width]
puts [format "FIGURE die_height_um %.2f" $die_height]
puts [format "FIGURE die_aspect %.4f" $aspect]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

set failures 0
if {abs($aspect / $aspect_target - 1.0) * 100.0 > $aspect_tolerance_pct} {
  puts [format "aspect %.4f is more than %.0f%% from %.1f" $aspect $aspect_tolerance_pct $aspect_target]
  incr failures
}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  puts [format "utilization %.2f%% is more than %.0f point from %.0f%%" $utilization $utilization_tolerance $utilization_target]
  incr failures
}
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
