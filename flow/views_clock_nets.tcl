source [file join [file dirname [info script]] .. scripts read_final.tcl]
source [file join [file dirname [info script]] .. scripts spare_report.tcl]

set corner $::env(VIEWS_CORNER)
set transition_limit 50.0
set trunk_layers {M6 M7}
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
# pin access leaves short stubs below M6 at both ends of a trunk net; a longer run is a routing fault
set stub_limit_um 1.0

# timing at the corner with the hand-off parasitics
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# which extraction the transitions rest on: the file and the program named in its header
proc spef_program {path} {
  set file [open $path]
  set program unknown
  for {set line 0} {$line < 20 && [gets $file text] >= 0} {incr line} {
    if {[regexp {^\*(PROGRAM|VERSION) (.*)$} $text -> key value]} {
      set program [expr {$program eq "unknown" ? $value : "$program $value"}]
    }
  }
  close $file
  return $program
}
set parasitics "[file tail $::env(VIEWS_SPEF)], written by [spef_program $::env(VIEWS_SPEF)]"

proc is_sink {master} {
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# instance names hold brackets and dots, so pins are found through the timer's own instances
set timer_cells [dict create]
foreach cell [get_cells *] {
  dict set timer_cells [string map {\\ {}} [get_full_name $cell]] $cell
}

proc sta_pin {iterm} {
  global timer_cells
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {![dict exists $timer_cells $name]} {
    return NULL
  }
  return [[dict get $timer_cells $name] find_pin [[$iterm getMTerm] getName]]
}

proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock roots: the nets of the clock ports
set roots [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set roots [[$bterm getNet] getName] [get_name $clock]
    }
  }
}

# clock nets, found upward from the clock pins of flip-flops, macros and clock gates through
# buffers, inverters and gates; a free spare flip-flop's clock pin sits on its group's tie net
set spares [spare_cells $block]
set passed_over 0
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![is_sink [$inst getMaster]]} {
    continue
  }
  if {[is_free_spare $spares [$inst getName]]} {
    incr passed_over
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] eq "clk" && [$iterm getNet] ne "NULL"} {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
}
set pending [dict keys $clock_nets]
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set upper [tree_input [$driver getInst]]
  if {$upper ne "NULL" && ![dict exists $clock_nets [$upper getName]]} {
    dict set clock_nets [$upper getName] 1
    lappend pending [$upper getName]
  }
}

puts "clock nets pass over $passed_over free spare flip-flops, of [dict size $spares] cells named spare_"

# level of each net: 0 at its clock port, one more behind each buffer, inverter or gate
set failures 0
proc level_of {name} {
  global block roots levels
  if {[dict exists $levels $name]} {
    return [dict get $levels $name]
  }
  if {[dict exists $roots $name]} {
    dict set levels $name [list 0 [dict get $roots $name]]
    return [dict get $levels $name]
  }
  dict set levels $name {}
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    set upper [tree_input [$driver getInst]]
    if {$upper ne "NULL"} {
      set above [level_of [$upper getName]]
      if {[llength $above]} {
        dict set levels $name [list [expr {[lindex $above 0] + 1}] [lindex $above 1]]
      }
    }
  }
  return [dict get $levels $name]
}
set levels [dict create]

# each net's level, role, worst transition and wire length by layer
set rows {}
set worst_transition 0.0
set worst_net ""
set longest_trunk_stub 0.0
set longest_trunk_net ""
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  lassign [level_of $name] level clock
  set reached [expr {$level ne ""}]
  if {!$reached} {
    set level -
    set clock -
  }
  set trunk 1
  set transition 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_sink [[$iterm getInst] getMaster]]} {
      set trunk 0
    }
    set pin [sta_pin $iterm]
    if {$pin eq "NULL"} {
      continue
    }
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {$slew ne "" && $slew < 1e6 && $slew > $transition} {
        set transition $slew
      }
    }
  }
  if {$transition > $worst_transition} {
    set worst_transition $transition
    set worst_net "$name (level $level)"
  }

  set lengths [dict create]
  set longest_stub 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isSegment]} {
          continue
        }
        set layer [[$path_shape cget -layer] getName]
        set dx [$shape getDX]
        set dy [$shape getDY]
        set length [expr {(max($dx, $dy) - min($dx, $dy)) / $units}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        if {$layer ni $trunk_layers && $length > $longest_stub} {
          set longest_stub $length
        }
      }
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]

  set flags {}
  if {!$reached} {
    lappend flags "no path to a clock port"
  }
  if {$transition <= 0.0} {
    lappend flags "no transition"
  } elseif {$transition > $transition_limit} {
    lappend flags [format "transition over %.0f ps" $transition_limit]
  }
  if {$total <= 0.0} {
    lappend flags "no wire"
  }
  foreach layer [dict keys $lengths] {
    if {$layer ni $metals} {
      lappend flags "wire on $layer"
    }
  }
  if {$trunk && $longest_stub > $stub_limit_um} {
    lappend flags [format "%.2f um below M6" $longest_stub]
  }
  if {$trunk && $longest_stub >= $longest_trunk_stub} {
    set longest_trunk_stub $longest_stub
    set longest_trunk_net $name
  }
  if {[llength $flags]} {
    incr failures
  }
  lappend rows [list $level $name $clock [expr {$trunk ? "trunk" : "leaf"}] $transition $lengths $total [join $flags {; }]]
}
if {![llength $rows]} {
  puts "error: no clock net found"
  incr failures
}

# the report, by level and name
set rows [lsort -index 1 $rows]
set unreached [lsearch -all -inline -exact -index 0 $rows -]
set rows [lsort -integer -index 0 [lsearch -all -inline -not -exact -index 0 $rows -]]
set report [open $::env(VIEWS_REPORT) w]
puts $report "# clock nets of the routed block at $corner: transition in ps, wire length in um"
puts $report "# parasitics: $parasitics"
puts $report [join [concat {level net clock role transition} $metals {total flag}] "\t"]
set counts [dict create trunk 0 leaf 0]
foreach row [concat $rows $unreached] {
  lassign $row level name clock role transition lengths total flag
  set line [list $level $name $clock $role [format %.1f $transition]]
  foreach layer $metals {
    lappend line [format %.2f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
  }
  lappend line [format %.2f $total] $flag
  puts $report [join $line "\t"]
  dict incr counts $role
  if {$flag ne ""} {
    puts "clock net $name at level $level: $flag"
  }
}
set summary [list \
  [format "clock nets: %d, %d trunk and %d leaf, levels 0 to %s" [llength [concat $rows $unreached]] \
    [dict get $counts trunk] [dict get $counts leaf] [lindex $rows end 0]] \
  [format "worst transition at %s: %.1f ps on %s, limit %.0f ps" $corner $worst_transition $worst_net $transition_limit] \
  [format "trunk nets: %d, longest run below M6 %.2f um on %s, limit %.1f um" [dict get $counts trunk] \
    $longest_trunk_stub $longest_trunk_net $stub_limit_um] \
  "nets outside the rules: $failures" \
  "parasitics: $parasitics"]
puts $report ""
foreach line $summary {
  puts $report "# $line"
  puts $line
}
close $report
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
