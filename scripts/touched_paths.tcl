source [file join [file dirname [info script]] read_final.tcl]

# the worst setup and hold paths into the registers that an ECO touched, on a layout before or after it.
# With TOUCHED_START_DEF the layout is the ECO's: its cells are those that the start layout lacks, the
# endpoints are the D and SI pins of the flip-flops on their nets, and the list is written to
# TOUCHED_LIST. Without it the list is read, so that the layout before the ECO is timed at the same pins
# that still exist there. A report, not a check: it prints figures and fails only if it cannot time.

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

set timer_cells [dict create]
foreach cell [get_cells *] {
  dict set timer_cells [string map {\\ {}} [get_full_name $cell]] $cell
}

proc timer_pin {name} {
  global timer_cells
  if {![regexp {^(.*)/([^/]+)$} [string map {\\ {}} $name] -> inst pin] || ![dict exists $timer_cells $inst]} {
    return NULL
  }
  return [[dict get $timer_cells $inst] find_pin $pin]
}

set eco_cells {}
if {[info exists ::env(TOUCHED_START_DEF)] && $::env(TOUCHED_START_DEF) ne ""} {
  set start [open $::env(TOUCHED_START_DEF)]
  set start_cells [dict create]
  while {[gets $start line] >= 0} {
    if {[regexp {^    - (\S+) (\S+) } $line -> name master]} {
      dict set start_cells $name 1
    }
  }
  close $start
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]]} {
      lappend eco_cells $inst
    }
  }
  if {![llength $eco_cells]} {
    puts "error: the layout holds no cell that the start layout lacks"
    puts FAIL
    exit 1
  }
  set endpoints [dict create]
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master isSequential] && [$other isInputSignal] && [[$other getMTerm] getName] in {D SI}} {
          dict set endpoints "[[$other getInst] getName]/[[$other getMTerm] getName]" 1
        }
      }
    }
  }
  set endpoints [lsort [dict keys $endpoints]]
  set list [open $::env(TOUCHED_LIST) w]
  puts $list [join $endpoints \n]
  close $list
} else {
  set list [open $::env(TOUCHED_LIST)]
  set endpoints [split [string trim [read $list]] \n]
  close $list
}

set pins {}
set missing {}
foreach name $endpoints {
  set pin [timer_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend missing $name
  } else {
    lappend pins $pin
  }
}
puts [format "touched endpoints: %d listed, %d in this layout" [llength $endpoints] [llength $pins]]
foreach name $missing {
  puts "not in this layout: $name"
}
if {![llength $pins]} {
  puts "error: no touched endpoint to time"
  puts FAIL
  exit 1
}

# the worst path of each kind, and the ECO's own cells' worst path where there are any
proc worst {kind args} {
  global mode corner
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  # one path comes for each path group: the worst of them
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  return [format "%+.1f ps from %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set failures 0
foreach {label kind} {setup max hold min} {
  set line [worst $kind -to $pins]
  if {$line eq "none"} {
    puts "error: no $label path to a touched endpoint"
    incr failures
  }
  puts "worst $label at the touched endpoints, $mode at $corner: $line"
  if {[llength $eco_cells]} {
    set through {}
    foreach inst $eco_cells {
      set cell [dict get $timer_cells [string map {\\ {}} [$inst getName]]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend through [$cell find_pin [[$iterm getMTerm] getName]]
        }
      }
    }
    puts "worst $label through the ECO's cells, $mode at $corner: [worst $kind -through $through]"
  }
  puts "worst $label overall, $mode at $corner: [worst $kind]"
}
puts [expr {$failures ? "FAIL" : "DONE"}]
exit [expr {$failures ? 1 : 0}]
