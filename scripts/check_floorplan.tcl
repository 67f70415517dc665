source [file join [file dirname [info script]] spare_report.tcl]

set platform $::env(PLATFORM_DIR)
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL read: $message"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# settings of the flow, as make reads the layout's own configuration with the files that it includes
set settings [dict create]
set reader [file join [file dirname [file normalize [info script]]] flow_settings.mk]
if {[catch {exec make --no-print-directory -s -f $reader CONFIG=[file normalize $::env(CHECK_CONFIG)] settings} lines]} {
  verdict settings 0 "make could not read the flow configuration $::env(CHECK_CONFIG): [lindex [split $lines \n] 0]"
  set lines ""
}
foreach line [split $lines \n] {
  if {[regexp {^(\w+)=(.*?)\s*$} $line -> name value]} {
    if {$value ne ""} {
      dict set settings $name $value
    }
  } elseif {[string trim $line] ne ""} {
    verdict settings 0 "unread line from the flow configuration: $line"
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    verdict routing_layers 0 "$name is not set in the flow configuration"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict exists $settings MIN_ROUTING_LAYER]} {
  set low [dict get $settings MIN_ROUTING_LAYER]
  set high [dict get $settings MAX_ROUTING_LAYER]
  verdict routing_layers [expr {$high eq "M7" && $low in {M1 M2}}] "signals on $low to $high, M1 to M7 allowed and M7 on top"
}

# utilization
# placement comes before the clock tree, hold buffers and repair, which add 3 to 8 points, so
# the placed design must lie below the routed target of 52% by at least one point of that.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict utilization [expr {$utilization >= 44.0 && $utilization <= 51.0}] \
  [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), 44 to 51 placed" $utilization $core_area $cell_area $macro_area]
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
verdict aspect [expr {abs($aspect - 1.5) <= 0.02}] [format "core %.2f by %.2f um, ratio %.3f" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]

# macros: count, orientation and keep-outs
set expected {fakeram_256x128 8 fakeram_256x64 4 fakeregfile_128x64 2}
set orientations {fakeram_256x128 {R180 MX} fakeram_256x64 {MY R0} fakeregfile_128x64 {MY R0}}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
dict for {name count} $expected {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      incr found
    }
  }
  verdict "macro_count $name" [expr {$found == $count}] "$found of $count"
}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set left [expr {[microns [$box xMin]] - $core_left}]
  set bottom [expr {[microns [$box yMin]] - $core_bottom}]
  set right [expr {$core_right - [microns [$box xMax]]}]
  set top [expr {$core_top - [microns [$box yMax]]}]
  set bad {}
  foreach {side gap} [list west $left south $bottom east $right north $top] {
    if {$gap < -0.001 || ($gap > 0.05 && $gap < 14.0)} {
      lappend bad [format "%s %.2f" $side $gap]
    }
  }
  verdict "keepout [$inst getName]" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "closer than 14 um to the core edge: [join $bad {, }]" : "flush or 14 um clear"}]
  if {[dict exists $orientations $name]} {
    verdict "orientation [$inst getName]" [expr {[$inst getOrient] in [dict get $orientations $name]}] \
      "[$inst getOrient], allowed [dict get $orientations $name]"
  }
}

# macros side by side abut or keep the M4 spacing of wide metal, since their M4 blockages cover them
set close {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set next [$other getBBox]
    if {[$box yMin] >= [$next yMax] || [$next yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {[microns [$next xMin]] - [microns [$box xMax]]}]
    if {$gap > 0.0005 && $gap < 0.0715} {
      lappend close [format "%s and %s %.3f um" [$inst getName] [$other getName] $gap]
    }
  }
}
verdict macro_spacing [expr {[llength $close] == 0}] \
  [expr {[llength $close] ? "closer than 0.072 um: [join $close {, }]" : "abutting or 0.072 um apart"}]

# cell buffer row: top edge flush, each pair facing a channel of 8 to 10 um
set row {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend row [list [microns [[$inst getBBox] xMin]] $inst]
  }
}
set row [lsort -real -index 0 $row]
foreach {west east} $row {
  set west [lindex $west 1]
  set east [lindex $east 1]
  if {$west eq "" || $east eq ""} {
    break
  }
  set channel [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
  set facing [expr {[$west getOrient] eq "R180" && [$east getOrient] eq "MX"}]
  set flush [expr {abs($core_top - [microns [[$west getBBox] yMax]]) < 0.05 && abs($core_top - [microns [[$east getBBox] yMax]]) < 0.05}]
  verdict "bank_pair [$west getName]" [expr {$facing && $flush && $channel >= 8.0 && $channel <= 10.0}] \
    [format "channel %.2f um, %s and %s, %s" $channel [$west getOrient] [$east getOrient] [expr {$flush ? "on the top edge" : "off the top edge"}]]
}

# pins: sides, order and the clock at the middle of the south edge
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_side {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [pin_centre $name]
  if {$centre eq ""} {
    return none
  }
  lassign $centre x y
  if {$x <= [microns [$die xMin]] + 0.5} { return west }
  if {$x >= [microns [$die xMax]] - 0.5} { return east }
  if {$y <= [microns [$die yMin]] + 0.5} { return south }
  if {$y >= [microns [$die yMax]] - 0.5} { return north }
  return inside
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    ing* { set side west }
    egr* - crd_return* { set side east }
    default { set side south }
  }
  incr count
  if {[pin_side $name] ne $side} {
    lappend wrong "$name on [pin_side $name]"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0 && $count > 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] of $count misplaced: [lrange $wrong 0 4]" : "$count pins on their edges"}]

proc ordered {bus width axis step} {
  set previous {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set centre [pin_centre "$bus\[$bit\]"]
    if {$centre eq ""} {
      return "$bus\[$bit\] missing"
    }
    set value [lindex $centre $axis]
    if {$previous ne "" && ($value - $previous) * $step <= 0} {
      return "$bus\[$bit\] out of order"
    }
    set previous $value
  }
  return ""
}
foreach {bus step} {ing0_data 1 ing1_data 1 egr0_data -1 egr1_data 1} {
  set problem [ordered $bus 256 1 $step]
  verdict "pin_order $bus" [expr {$problem eq ""}] [expr {$problem eq "" ? "by bit" : $problem}]
}
set clock [pin_centre clk]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
verdict clock_pin [expr {$clock ne "" && [pin_side clk] eq "south" && abs([lindex $clock 0] - $middle) <= 1.0}] \
  [expr {$clock eq "" ? "no clk pin" : [format "clk at x %.2f, middle %.2f" [lindex $clock 0] $middle]}]
set credits [lindex [pin_centre {crd_return[0]}] 1]
set egress0 [lindex [pin_centre {egr0_data[0]}] 1]
set egress1 [lindex [pin_centre {egr1_data[0]}] 1]
verdict credit_pins [expr {$credits ne "" && $egress0 ne "" && $egress1 ne "" && $credits > $egress0 && $credits < $egress1}] \
  "crd_return between the two egress buses"

# supply mesh: M8 and M9 straps of each net across the whole core, and pins on M9
# the drop estimate holds for M8 straps of one net at most 12 um apart and M9 at most 25 um.
proc widest_gap {positions low high} {
  set gap 0.0
  set previous $low
  foreach position [lsort -real $positions] {
    set gap [expr {max($gap, $position - $previous)}]
    set previous $position
  }
  return [expr {max($gap, $high - $previous)}]
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rows {}
  set columns {}
  set pins 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M8" && [microns [$box getDX]] >= 0.9 * ($core_right - $core_left)} {
          lappend rows [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {$layer eq "M9" && [microns [$box getDY]] >= 0.9 * ($core_top - $core_bottom)} {
          lappend columns [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            incr pins
          }
        }
      }
    }
  }
  set row_gap [widest_gap $rows $core_bottom $core_top]
  set column_gap [widest_gap $columns $core_left $core_right]
  verdict "supply_mesh $name" [expr {$pins > 0 && [llength $rows] > 0 && [llength $columns] > 0 && $row_gap <= 12.0 && $column_gap <= 25.0}] \
    [format "%d M8 straps at most %.1f um apart, %d M9 straps at most %.1f um apart, %d pins on M9" \
      [llength $rows] $row_gap [llength $columns] $column_gap $pins]
}

# scan: every flop a scan flop, 16 chains from scan_in to scan_out, one clock each
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# free spare flip-flops stay off the chains until an ECO takes them
set spares [spare_cells $block]
puts "spare cells: [dict size $spares] named spare_, [llength [free_spare_names $spares]] free and passed over\
  by the scan rules"

set flops 0
set free_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[is_free_spare $spares [$inst getName]]} {
    incr free_flops
    continue
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  } else {
    lappend plain [$inst getName]
  }
}
set detail "$flops scan flops, [llength $plain] flops without scan[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"
if {$free_flops} {
  append detail ", $free_flops free spares passed over"
}
verdict scan_flops [expr {[llength $plain] == 0 && $flops > 0}] $detail

# the SI pin that a net reaches, through the buffers and inverters that repair may have put in
proc next_scan_input {net} {
  set pending [list $net]
  for {set step 0} {$step < 8 && [llength $pending] > 0} {incr step} {
    set further {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set pending $further
  }
  return NULL
}

# the net that a port finally sees, through buffers and inverters, for the chain ends. Slew repair can
# put a long run of buffers between the last flop and its port (8 on chain 15 of the 1 GHz layout of
# release 1.3), so the walk goes up to 64 deep, each net once.
proc reaches_port {net port} {
  set pending [list $net]
  set seen [dict create]
  for {set step 0} {$step < 64 && [llength $pending] > 0} {incr step} {
    set further {}
    foreach net $pending {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set pending $further
  }
  return 0
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last NULL
  set clocks {}
  set problem ""
  while {$net ne "NULL" && $problem eq ""} {
    set next [next_scan_input $net]
    if {$next eq "NULL"} {
      break
    }
    set inst [$next getInst]
    set last $inst
    incr length
    dict set clocks [clock_port $inst] 1
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000} {
      set problem loop
    }
  }
  set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  set domain [expr {$chain == 0 ? "apb_pclk" : "clk"}]
  set synchronizer 0
  if {$last ne "NULL" && [[$last findITerm D] getNet] ne "NULL"} {
    set source [driver_of [[$last findITerm D] getNet]]
    if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
      set synchronizer [expr {[clock_port [$source getInst]] ne $domain}]
    }
  }
  set ok [expr {$problem eq "" && $ends && !$synchronizer && $length > 0 && [dict keys $clocks] eq [list $domain]}]
  verdict "scan_chain $chain" $ok "$length flops on [dict keys $clocks][expr {$ends ? "" : ", does not reach scan_out\[$chain\]"}][expr {$synchronizer ? ", ends on a synchronizer's first stage" : ""}]"
  incr chained $length
  if {$chain > 0} {
    lappend lengths $length
  }
}
verdict scan_coverage [expr {$chained == $flops}] "$chained of $flops scan flops on the chains"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict scan_balance [expr {$spread <= 1}] "core chains differ by $spread flops"
}

puts "$failures failed"
exit [expr {$failures > 0}]
