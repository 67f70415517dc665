source [file join [file dirname [info script]] read_final.tcl]

# the worst setup and hold paths that ECO 2 loads or adds: from each register whose output it taps, and
# into each pin at which its logic ends, on a base or on its ECO layout with that layout's extraction.
# A report, not a check: it prints figures and fails only if it cannot time.

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

set starts {}
set ends {}
set stream [open $::env(ECO_PATHS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^start (\S+)$} $line -> name]} {
    lappend starts $name
  } elseif {[regexp {^end (\S+)$} $line -> name]} {
    lappend ends $name
  } elseif {$line ne ""} {
    puts "error: unread line: $line"
    exit 1
  }
}
close $stream

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

foreach name $starts {
  set pin [get_cells -quiet [string map {\\ {}} $name]]
  if {![llength $pin]} {
    puts "error: no register $name"
    exit 1
  }
  puts "from $name: setup [worst max -from $pin] ps, hold [worst min -from $pin] ps"
}
foreach name $ends {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {![llength $pin]} {
    puts "not in this layout: $name"
    continue
  }
  puts "to $name: setup [worst max -to $pin] ps, hold [worst min -to $pin] ps"
}
