set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 24.0
set row_pitch 20.8
set reach 14.0

# gates of twice the usual drive: an ECO's nets run 10 to 30 um between groups, which an X1 gate drives
# past the transition limit at SS_aged
set group_cells {
  ff SDFHx1 inv0 INVx2 inv1 INVx2 buf0 BUFx4 buf1 BUFx4 nand2 NAND2x2 nand3 NAND3x2 nor2 NOR2x2 nor3 NOR3x2
  aoi AOI21x1 oai OAI21x1 xor XOR2x2 tiehi TIEHIx1
}

# obstacles: macros with their halo
set halo 1.0
set ::spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_macros [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}

proc on_macro {x y} {
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# a point on a macro moves to the nearest of the macro's sides, where the rows beside it need a group
proc off_macro {x y left bottom right top} {
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set moves {}
    foreach {nx ny} [list [expr {$x0 - 1.0}] $y [expr {$x1 + 1.0}] $y $x [expr {$y0 - 1.0}] $x [expr {$y1 + 1.0}]] {
      if {$nx > $left && $nx < $right && $ny > $bottom && $ny < $top && ![on_macro $nx $ny]} {
        lappend moves [list [expr {hypot($nx - $x, $ny - $y)}] $nx $ny]
      }
    }
    if {![llength $moves]} {
      return ""
    }
    return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
  }
  return [list $x $y]
}

proc region_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# grid points off the macros
# alternate rows of points are offset by half a pitch, which covers the rows within 14 um with
# about a fifth fewer groups than a square grid
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set points {}
set line 0
for {set y [expr {$bottom + $row_pitch / 2}]} {$y < $top} {set y [expr {$y + $row_pitch}]} {
  set start [expr {$left + ($line % 2 ? $pitch : $pitch / 2)}]
  for {set x $start} {$x < $right} {set x [expr {$x + $pitch}]} {
    set point [off_macro $x $y $left $bottom $right $top]
    if {$point ne ""} {
      lappend points $point
    }
  }
  incr line
}
set grid_points [llength $points]

# one group in each region, at its centre, where the grid left it none
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  foreach point $points {
    if {[region_at {*}$point] eq $region} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# row sites far from every point, beside the macros, get a group of their own
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) % (4 * [$box dy]) != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
    lappend samples [list $x $y]
  }
}
while 1 {
  set worst 0.0
  set far {}
  foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e9
    foreach point $points {
      lassign $point px py
      set distance [expr {hypot($sx - $px, $sy - $py)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $worst} {
          break
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set far $sample
    }
  }
  if {$worst <= $reach} {
    break
  }
  lappend points $far
}
# points that leave no row site uncovered when taken out go, those with the fewest sites first
set covers {}
set counts {}
foreach point $points {
  lappend covers {}
}
foreach sample $samples {
  lassign $sample sx sy
  set count 0
  set index 0
  foreach point $points {
    lassign $point px py
    if {hypot($sx - $px, $sy - $py) <= $reach} {
      lset covers $index [concat [lindex $covers $index] [list [llength $counts]]]
      incr count
    }
    incr index
  }
  lappend counts $count
}
set order {}
set index 0
foreach cover $covers {
  lappend order [list [llength $cover] $index]
  incr index
}
set kept {}
foreach entry [lsort -integer -index 0 $order] {
  set index [lindex $entry 1]
  set needed [expr {[region_at {*}[lindex $points $index]] ne "NULL"}]
  foreach sample [lindex $covers $index] {
    if {[lindex $counts $sample] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept [lindex $points $index]
  } else {
    foreach sample [lindex $covers $index] {
      lset counts $sample [expr {[lindex $counts $sample] - 1}]
    }
  }
}
set removed [expr {[llength $points] - [llength $kept]}]
set points $kept

# the register block holds the software-visible registers, which metal fixes change most (ECO 1 added
# a control bit there), and its registers' outputs are weak after the swap stage: taps on them must
# stay within about 8 um. Its cells get a grid of 10 by 8.7 um, between the points already there.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match registers.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set block_left [lindex $xs [expr {$count / 20}]]
set block_right [lindex $xs [expr {$count - 1 - $count / 20}]]
set block_bottom [lindex $ys [expr {$count / 20}]]
set block_top [lindex $ys [expr {$count - 1 - $count / 20}]]
set dense 0
set line 0
set block_pitch 10.0
set block_row_pitch 8.7
for {set y [expr {$block_bottom + $block_row_pitch / 2}]} {$y < $block_top} {set y [expr {$y + $block_row_pitch}]} {
  set start [expr {$block_left + ($line % 2 ? $block_pitch : $block_pitch / 2)}]
  for {set x $start} {$x < $block_right} {set x [expr {$x + $block_pitch}]} {
    set near 0
    foreach point $points {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $block_pitch / 2} {
        set near 1
      }
    }
    if {!$near && ![on_macro $x $y]} {
      lappend points [list $x $y]
      incr dense
    }
  }
  incr line
}
utl::info FLW 1115 [format "register block %.1f to %.1f um by %.1f to %.1f um: %d groups more" \
  $block_left $block_right $block_bottom $block_top $dense]

utl::info FLW 1101 [format "spare groups: %d, of %d on the grid, %d in regions and gaps and %d taken out again;\
  farthest row site %.1f um from a group" [llength $points] $grid_points [expr {[llength $points] + $removed - $grid_points}] $removed $worst]

# cells of each group side by side on two rows, tied low by the group's own tie cell
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set index 0
set cells 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
  lassign $point x y
  set prefix [format "spare_%03d" $index]
  set region [region_at $x $y]
  set tie [odb::dbNet_create $block ${prefix}_tie]
  $tie setSigType SIGNAL
  set members [list tielo TIELOx1 {*}$group_cells]
  set cursor [expr {round($x * $dbu)}]
  set level [expr {round($y * $dbu)}]
  set width 0
  foreach {kind cell} $members {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 1102 "no cell ${cell}_ASAP7_75t_L"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie
      } elseif {$kind ne "tielo" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
    $inst setLocation $cursor $level
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$region ne "NULL"} {
      [$block findGroup [$region getName]] addInst $inst
    }
    set cursor [expr {$cursor + [$master getWidth]}]
    incr width [$master getWidth]
    if {$width > 3 * $dbu} {
      set cursor [expr {round($x * $dbu)}]
      set level [expr {$level + $row_height}]
      set width 0
    }
    incr cells
  }
  incr index
}
global_connect
utl::info FLW 1103 "spare cells: $cells in $index groups"
