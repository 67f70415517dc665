source [file join [file dirname [info script]] read_final.tcl]
source [file join [file dirname [info script]] spare_report.tcl]

set corner $::env(OWN_CORNER)
set skew_limit 80.0
set insertion_limit 350.0
set insertion_corner SS_aged
set transition_limit 50.0
set trunk_layers {M6 M7}
# pin access leaves short stubs below M6 at both ends of a trunk net; a longer run is a routing fault
set stub_limit_um 1.0

# clock arrivals and transitions at one corner with the extracted parasitics, and the constraints read
# as the worst-path report reads them: the tree is built, so port budgets count from the mean clock
# arrival. The report prints no slack: slack is the sign-off's and the worst-path report's.
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
# arrivals are read from pins below, so the timing graph is built here, with no slack printed
sta::find_timing -full_update

# which extraction the figures rest on: the file and the program named in its header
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
puts "parasitics: $::env(OWN_SPEF), written by [spef_program $::env(OWN_SPEF)]"

proc is_sink {master} {
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

proc is_register_or_macro {master} {
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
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

# sinks: clock pins of flip-flops, macros and clock gates; a free spare flip-flop's clock pin is on
# its group's tie net and no sink
set spares [spare_cells $block]
set passed_over 0
set arrivals [dict create]
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_sink $master]} {
    continue
  }
  if {[is_free_spare $spares [$inst getName]]} {
    incr passed_over
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] ne "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta_pin $iterm]
    if {$pin eq "NULL"} {
      puts "error: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      puts FAIL
      exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {$arrival eq "" || $arrival > 1e6 || [llength $clocks] == 0} {
      puts "error: no clock arrival at [get_full_name $pin]"
      puts FAIL
      exit 1
    }
    if {[llength $clocks] > 1} {
      puts "note: [get_full_name $pin] has clocks [lmap clock $clocks {get_name $clock}]"
    }
    foreach clock $clocks {
      dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin] [is_register_or_macro $master]]
    }
    dict set clock_nets [[$iterm getNet] getName] 1
  }
}

puts "clock sinks pass over $passed_over free spare flip-flops, of [dict size $spares] cells named spare_"

# the clock nets, found upward from the sinks through buffers, inverters and gates
set pending [dict keys $clock_nets]
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
      set upper [[$iterm getNet] getName]
      if {![dict exists $clock_nets $upper]} {
        dict set clock_nets $upper 1
        lappend pending $upper
      }
    }
  }
}

# skew and insertion over the sinks, the clock pins of flip-flops and macros
# clock gates are tree cells, reached ahead of their registers on purpose, so their lead is only reported
set failures 0
dict for {clock items} $arrivals {
  set sorted [lsort -real -index 0 $items]
  set registers [lsearch -all -inline -index 2 $sorted 1]
  set gates [lsearch -all -inline -index 2 $sorted 0]
  if {[llength $registers] == 0} {
    puts "error: clock $clock reaches no flip-flop or macro"
    incr failures
    continue
  }
  set earliest [lindex $registers 0 0]
  set latest [lindex $registers end 0]
  set skew [expr {$latest - $earliest}]
  puts [format "clock %s at %s: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" $clock $corner \
    [llength $registers] $earliest [lindex $registers 0 1] $latest [lindex $registers end 1]]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $corner $skew]
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $clock $corner $latest]
  if {[llength $gates] > 0} {
    puts [format "FIGURE clock_gate_lead_%s_%s_ps %.1f" $clock $corner [expr {$earliest - [lindex $gates 0 0]}]]
  }
  if {$skew > $skew_limit} {
    puts [format "clock %s at %s: skew %.1f ps over %.0f ps" $clock $corner $skew $skew_limit]
    incr failures
  }
  if {$corner eq $insertion_corner && $latest > $insertion_limit} {
    puts [format "clock %s at %s: insertion %.1f ps over %.0f ps" $clock $corner $latest $insertion_limit]
    incr failures
  }
}
if {[dict size $arrivals] == 0} {
  puts "error: no clock reaches a sink"
  incr failures
}

# clock nets by layer, with their worst transition; a net that clocks a flip-flop, macro or clock
# gate directly is a leaf, and every other clock net is trunk
set rows {}
set worst_transition 0.0
set worst_net ""
set off_layer_nets 0
set layers_seen [dict create]
foreach name [lsort [dict keys $clock_nets]] {
  set net [$block findNet $name]
  set trunk 1
  set transition 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [is_sink $master]} {
      set trunk 0
    }
    set pin [sta_pin $iterm]
    if {$pin eq "NULL"} {
      continue
    }
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {$slew ne "" && $slew > $transition} {
        set transition $slew
      }
    }
  }
  if {$transition > $worst_transition} {
    set worst_transition $transition
    set worst_net $name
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
        dict incr layers_seen $layer
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        if {$layer ni $trunk_layers && $length > $longest_stub} {
          set longest_stub $length
        }
      }
    }
  } elseif {[llength [$net getITerms]] > 1} {
    puts "error: clock net $name has no routing"
    incr failures
  }
  set flag ""
  if {$trunk && $longest_stub > $stub_limit_um} {
    set flag "off M6/M7"
    incr off_layer_nets
  }
  lappend rows [list $name [expr {$trunk ? "trunk" : "leaf"}] $transition $lengths $longest_stub $flag]
}

if {[info exists ::env(OWN_NET_REPORT)] && $::env(OWN_NET_REPORT) ne ""} {
  set layers [lsort -dictionary [dict keys $layers_seen]]
  set report [open $::env(OWN_NET_REPORT) w]
  puts $report [join [concat {net level transition_ps} [lmap layer $layers {format %s_um $layer}] {flag}] "\t"]
  foreach row $rows {
    lassign $row name level transition lengths longest_stub flag
    set line [list $name $level [format %.1f $transition]]
    foreach layer $layers {
      lappend line [format %.2f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    lappend line $flag
    puts $report [join $line "\t"]
  }
  close $report
  puts "clock net report: [llength $rows] nets in $::env(OWN_NET_REPORT)"
}

puts [format "FIGURE clock_nets %d" [llength $rows]]
puts [format "FIGURE clock_trunk_nets_off_layer %d" $off_layer_nets]
puts [format "FIGURE clock_transition_%s_ps %.1f" $corner $worst_transition]
puts "worst clock transition at $corner on $worst_net"
if {$worst_transition > $transition_limit} {
  puts [format "clock transition %.1f ps over %.0f ps" $worst_transition $transition_limit]
  incr failures
}
if {$off_layer_nets} {
  foreach row $rows {
    if {[lindex $row 5] ne ""} {
      puts [format "trunk net %s runs %.2f um below M6" [lindex $row 0] [lindex $row 4]]
    }
  }
  incr failures
}
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
