# insertion and skew at register and macro clock pins, late arrival on the slow corner;
# clock gates are left out, since they are reached ahead of their registers on purpose
set block [ord::get_db_block]
set arrivals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [list $arrival [$master isBlock] [get_full_name $pin]]
    }
  }
}
dict for {clock items} $arrivals {
  set sorted [lsort -real -index 0 $items]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set registers [lsearch -all -inline -index 1 $sorted 0]
  set macros [lsearch -all -inline -index 1 $sorted 1]
  puts [format "clock %s: %d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock [llength $sorted] [lindex $last 0] [lindex $last 2] [lindex $first 0] [lindex $first 2] \
    [expr {[lindex $last 0] - [lindex $first 0]}]]
  puts [format "clock %s: registers %.1f to %.1f ps" $clock [lindex $registers 0 0] [lindex $registers end 0]]
  if {[llength $macros]} {
    puts [format "clock %s: macros %.1f to %.1f ps" $clock [lindex $macros 0 0] [lindex $macros end 0]]
  }
}

# worst transition on the clock nets
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock transition: worst %.1f ps at %s" $worst $worst_pin]
