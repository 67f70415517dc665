source [file join [file dirname [info script]] spare_report.tcl]

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set failures 0

proc verdict {name ok detail {items {}}} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
  foreach item $items {
    puts "  $item"
  }
}

proc stop {message} {
  puts "FAIL run: $message"
  exit 1
}

# report lines of a command, with its error as one more line
proc run_quietly {command} {
  set output ""
  set failed [catch {tee -quiet -variable output $command} result]
  set lines {}
  foreach line [split $output \n] {
    if {[string trim $line] ne ""} {
      lappend lines [string trimright $line]
    }
  }
  if {$failed} {
    lappend lines "stopped: $result"
  }
  return [list $failed $result $lines]
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# aged slow corner, read as the flow reads it: LVT first, the RVT buffers only for the port driver
set libraries {}
foreach pattern {asap7sc7p5t_*_LVT_SS_aged.lib* asap7sc7p5t_*_SLVT_SS_aged.lib* asap7sc7p5t_INVBUF_RVT_SS_aged.lib*
    fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib} {
  set found [lsort [glob -nocomplain -directory $kit $pattern]]
  if {![llength $found]} {
    stop "no $pattern in $kit"
  }
  lappend libraries {*}$found
}
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  stop "reading $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]

# constraints: every command of the file must find its objects and take effect
lassign [run_quietly [list read_sdc $::env(CHECK_SDC)]] failed result lines
set problems {}
foreach line $lines {
  if {$failed || [regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
    lappend problems $line
  }
}
verdict sdc [expr {[llength $problems] == 0}] \
  "[file tail $::env(CHECK_SDC)] read with [llength $problems] warnings or errors" $problems
if {$failed} {
  stop "the constraints could not be read"
}
set clocks [llength [all_clocks]]
verdict clocks [expr {$clocks > 0}] "$clocks clocks defined"

# every endpoint timed, every register clocked, no loop
lassign [run_quietly {check_setup -verbose}] failed result lines

# free spare cells are passed over: their clock pins sit on the group's tie net, and a heading
# goes with the last of its pins
set spares [spare_cells $block]
set sections {}
set passed_over 0
foreach line $lines {
  if {![string match {  *} $line] || [llength $sections] == 0} {
    lappend sections [list $line {} 0]
    continue
  }
  lassign [lindex $sections end] heading items dropped
  set pin [string trim $line]
  if {[is_free_spare $spares [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
    incr dropped
    incr passed_over
  } else {
    lappend items $line
  }
  lset sections end [list $heading $items $dropped]
}
set lines {}
foreach section $sections {
  lassign $section heading items dropped
  if {$dropped == 0 || [llength $items] > 0} {
    lappend lines [expr {$dropped ? "$heading ($dropped pins of free spares passed over)" : $heading}] {*}$items
  }
}
puts "spare cells: [dict size $spares] named spare_, [llength [free_spare_names $spares]] free,\
  $passed_over of their pins passed over"
set headings 0
foreach line $lines {
  if {![string match {  *} $line]} {
    incr headings
  }
}
verdict constrained [expr {!$failed && [llength $lines] == 0}] \
  "[expr {[llength $lines] ? "$headings gaps in the constraints" : "no gaps in the constraints"}]" $lines

# standard cells on legal sites, no overlaps
lassign [run_quietly {check_placement -verbose}] failed result lines
verdict placement [expr {!$failed && [llength $lines] == 0}] \
  "[expr {[llength $lines] ? "illegal placement" : "[llength [$block getInsts]] instances legally placed"}]" $lines

# macros: fixed, inside the core, apart, and on the grid
# the grid is the site grid across the rows, and the track grid of each layer under the signal
# pins, since the router can't reach a pin between tracks. Supply pins meet the grid's vias instead.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_left [lindex [$first_row getOrigin] 0]
set site_width [[$first_row getSite] getWidth]
set tracks [dict create]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set lookup [dict create]
  foreach position $positions {
    dict set lookup $position 1
  }
  dict set tracks [$layer getName] $lookup
}

proc pin_centre {inst box} {
  set master [$inst getMaster]
  set placed [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  switch -- [$inst getOrient] {
    R0 {}
    R180 { set x [expr {2 * $width - $x}]; set y [expr {2 * $height - $y}] }
    MY { set x [expr {2 * $width - $x}] }
    MX { set y [expr {2 * $height - $y}] }
    default { return {} }
  }
  return [list [expr {($x + 2 * [$placed xMin]) / 2.0}] [expr {($y + 2 * [$placed yMin]) / 2.0}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {![$inst isFixed]} {
    lappend problems "status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {([$box xMin] - $site_left) % $site_width != 0} {
    lappend problems "x [$box xMin] off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  set pins 0
  set off_track {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || ![dict exists $tracks [$layer getName]]} {
          continue
        }
        set centre [pin_centre $inst $shape]
        if {$centre eq ""} {
          lappend problems "orientation [$inst getOrient]"
          break
        }
        set position [lindex $centre [expr {[$layer getDirection] eq "HORIZONTAL"}]]
        incr pins
        if {$position != round($position) || ![dict exists [dict get $tracks [$layer getName]] [expr {round($position)}]]} {
          dict set off_track [$mterm getName] [$layer getName]
        }
      }
    }
  }
  if {[dict size $off_track]} {
    lappend problems "[dict size $off_track] pins between tracks, first [lrange [dict keys $off_track] 0 3]"
  }
  verdict "macro $name" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {, }] : "fixed at [$inst getOrient], $pins pin shapes on tracks"}]
}

# supply pins: each on a supply net of its own kind
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
set unconnected {}
set connected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      incr connected
    }
  }
}
verdict supply_pins [expr {[llength $supplies] > 0 && [llength $unconnected] == 0}] \
  "$connected connected, [llength $unconnected] not on a supply net" $unconnected

# supply nets in one piece from the pins down to the rails
foreach net $supplies {
  lassign [run_quietly [list check_power_grid -net [$net getName]]] failed result lines
  set problems {}
  foreach line $lines {
    if {$failed || [regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
      lappend problems $line
    }
  }
  verdict "power_grid [$net getName]" [expr {!$failed && $result == 1 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? "in pieces" : "all shapes connected"}] $problems
}

puts "$failures failed"
exit [expr {$failures > 0}]
