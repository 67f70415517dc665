source [file join [file dirname [info script]] read_final.tcl]

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set count 10

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
# a placed layout has no tree and no extraction yet: ideal clocks and wires estimated from placement
if {$::env(OWN_SPEF) eq "placement"} {
  read_sdc $::env(OWN_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(OWN_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(OWN_SDC)
  set_propagated_clock [all_clocks]
}

proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

proc on_macro {pin} {
  if {[is_port $pin]} {
    return 0
  }
  return [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
}

# the group of a path, by its ends: ports and macros first, then the units named in the run records
proc path_group {start end} {
  set from [get_full_name $start]
  set to [get_full_name $end]
  if {[is_port $start]} {
    return "input ports"
  }
  if {[is_port $end]} {
    return "output ports"
  }
  if {[on_macro $start]} {
    return "macro read"
  }
  if {[on_macro $end]} {
    return "macro write"
  }
  if {[string match registers.counter* $to]} {
    return "register block counters"
  }
  if {[string match control_core.egress_scheduler.* $to] || [string match control_core.egress_scheduler.* $from]} {
    return "egress scheduler"
  }
  set parts [split $to .]
  if {[llength $parts] < 2} {
    return "top registers"
  }
  regsub {\[\d+\]} [lindex $parts 0] {} unit
  if {$unit eq "control_core"} {
    regsub {\[\d+\]} [lindex $parts 1] {} unit
  }
  return $unit
}

proc line {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [format "%8.1f  %s -> %s" [get_property $path slack] [get_full_name $start] [get_full_name $end]]
}

foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] < 100} {
    puts "error: only [llength $paths] $check paths in mode $mode at $corner"
    puts FAIL
    exit 1
  }
  set groups [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set group [path_group [get_property $path startpoint] [get_property $path endpoint]]
    if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
      dict set groups $group [list $slack $path]
    }
  }
  puts "$check $mode $corner: [llength $paths] endpoints timed, the $count worst (ps)"
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts "  [line $path]"
  }
  puts "$check $mode $corner: the worst of each group (ps)"
  foreach item [lsort -real -index 1 [lmap {group value} $groups {list $group [lindex $value 0] [lindex $value 1]}]] {
    lassign $item group slack path
    puts [format "  %-26s %s" $group [line $path]]
  }
}
puts PASS
