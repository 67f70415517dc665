# the taps under the read bus corridor would break its density limit at legalization
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# the repeaters of the write buses that serve the lower write pins cannot enter the read-register
# guide, and repair packs them against its top edge at 70% of the rows, where the read nets of
# the upper pins cross on their way down. They are spread evenly over the 16 um above the guide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spread_height [expr {16 * $dbu}]
set packed_height [expr {5 * $dbu}]
foreach region [$block getRegions] {
  if {![string match bank_channel_* [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set top [$box yMax]
  set packed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] - $dbu && $x < [$box xMax] + $dbu && $y >= $top && $y < $top + $packed_height} {
      lappend packed [list $y $x $inst]
    }
  }
  set count [llength $packed]
  set index 0
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $packed]] {
    lassign $item y x inst
    $inst setLocation $x [expr {$top + $index * $spread_height / $count}]
    incr index
  }
  utl::info FLW 976 "[$region getName]: $count cells above the guide spread over 16 um"
}
