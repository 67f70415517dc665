set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_order.tcl]

# late arrival of the rising clock edge at a pin, worst over the corners
proc rising_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets of the tree below a root net, with their polarity, through buffers and inverters only
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set kind [regexp -inline {^(BUF|HB|INV)} [$master getName]]
      if {![llength $kind]} {
        continue
      }
      set parity [expr {[lindex $kind 1] eq "INV" ? !$inverted : $inverted}]
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend found [list [$other getNet] $parity]
          lappend queue [list [$other getNet] $parity]
        }
      }
    }
  }
  return $found
}

# macro clock pins onto the register tree
# each pin gets a strong buffer of its own beside it, and a small one where it taps the net of
# its own clock (ahead of or behind the gates as before) that brings the pin nearest the mean
# arrival of the registers around it less the lead. Small buffers go in between where no net is
# late enough. The lead takes read paths out of the macros off the critical list and gives the
# macro inputs their hold. The 25 fF of a macro clock pin would spoil the slew of a tree net.
estimate_parasitics -placement
set lead $::env(MACRO_CLOCK_LEAD)
set reach 80.0
set feed_reach 60.0
set cost_per_um 0.5
set buffer_delay 80.0
set buffer_delays {}
set buffer_master BUFx12f_ASAP7_75t_L
set delay_master BUFx2_ASAP7_75t_L
set tap_master BUFx6f_ASAP7_75t_L
set tap_penalty 5.0
set share_reach 30.0
# delay of the feed from a tap to the macro buffer, as measured on the table macros
set feed_delay_per_um 0.5
set taps [dict create]
set tolerance 10.0

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set arrival [rising_arrival "[$inst getName]/CLK"]
  if {$arrival ne ""} {
    lappend registers [list {*}[centre_of [$inst getBBox]] $arrival]
  }
}

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [centre_of [$iterm getBBox]] pin_x pin_y

  set nearby {}
  foreach register $registers {
    lassign $register x y arrival
    if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) < $reach} {
      lappend nearby $arrival
    }
  }
  if {![llength $nearby]} {
    utl::error FLW 965 "no registers near $pin_name"
  }
  set around [expr {[tcl::mathop::+ {*}$nearby] / [llength $nearby]}]
  set target [expr {$around - $lead}]

  set candidates {}
  foreach item [tree_nets [$block findNet $root_name]] {
    lassign $item net inverted
    if {$inverted || [string match macro_clock_* [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    set arrival 0.0
    if {$driver ne "NULL"} {
      set arrival [rising_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {$arrival eq ""} {
        continue
      }
    }
    # the new branch leaves the net at its cell nearest the pin
    set distance inf
    set tap_point {}
    foreach other [$net getITerms] {
      lassign [centre_of [[$other getInst] getBBox]] x y
      set span [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$span < $distance} {
        set distance $span
        set tap_point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    # or it joins the tap of a macro close by, which then feeds both
    if {[dict exists $taps [$net getName]]} {
      foreach tap [dict get $taps [$net getName]] {
        lassign $tap tap_net tap_x tap_y
        set span [expr {abs($tap_x - $pin_x / double($dbu)) + abs($tap_y - $pin_y / double($dbu))}]
        if {$span <= $share_reach && $span < $distance} {
          set distance $span
        }
      }
    }
    lappend candidates [list $net $arrival $distance $tap_point]
  }
  set near {}
  foreach candidate $candidates {
    if {[lindex $candidate 2] <= $feed_reach} {
      lappend near $candidate
    }
  }
  set choice [expr {[llength $near] ? $near : $candidates}]
  if {![llength $choice]} {
    utl::error FLW 963 "no clock net found for $pin_name"
  }
  set best {}
  set best_cost inf
  foreach candidate $choice {
    lassign $candidate net arrival distance
    set used [expr {[dict exists $taps [$net getName]] ? [llength [dict get $taps [$net getName]]] : 0}]
    set estimate [expr {$arrival + $buffer_delay + $feed_delay_per_um * $distance}]
    set cost [expr {abs($estimate - $target) + $cost_per_um * $distance + $tap_penalty * $used}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best net arrival distance tap_point
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

  # macros close together share a tap, which keeps the load on weak clock gates low
  set common_tap ""
  if {[dict exists $taps [$net getName]]} {
    foreach tap [dict get $taps [$net getName]] {
      lassign $tap tap_net tap_x tap_y
      if {abs($tap_x - [lindex $location 0]) + abs($tap_y - [lindex $location 1]) <= $share_reach} {
        set common_tap $tap_net
        break
      }
    }
  }
  if {$common_tap ne ""} {
    $iterm connect [$block findNet $common_tap]
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [list [sta::find_pin $pin_name]] \
      -location $location -buffer_name macro_clock_$index -net_name macro_clock_$index]
  } else {
    $iterm connect $net
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [list [sta::find_pin $pin_name]] \
      -location $location -buffer_name macro_clock_$index -net_name macro_clock_$index]
    insert_buffer -buffer_cell $tap_master -load_pins [list [sta::find_pin "[get_full_name $buffer]/A"]] \
      -location $tap_point -buffer_name macro_clock_tap_$index -net_name macro_clock_$index
    set tap_net [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
    dict lappend taps [$net getName] [list [$tap_net getName] {*}$location]
  }
  set reached [rising_arrival $pin_name]
  if {$arrival > 0} {
    lappend buffer_delays [expr {$reached - $arrival - $feed_delay_per_um * $distance}]
    set buffer_delay [expr {[tcl::mathop::+ {*}$buffer_delays] / [llength $buffer_delays]}]
  }
  set stages 0
  while {$reached < $target - $tolerance && $stages < 6} {
    set input [sta::find_pin "[get_full_name $buffer]/A"]
    set buffer [insert_buffer -buffer_cell $delay_master -load_pins [list $input] -location $location \
      -buffer_name macro_clock_delay_$index -net_name macro_clock_$index]
    set reached [rising_arrival $pin_name]
    incr stages
  }
  incr index
  utl::info FLW 964 [format "%s from %s (%.1f um away, %d delay stages): %.1f ps, registers around at %.1f ps" \
    $pin_name [$net getName] $distance $stages $reached $around]
}

# the router and the reports take the new nets as clock nets
foreach net [$block getNets] {
  if {[string match macro_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# constraints against the built tree
# port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_LAYERS_TCL)
estimate_parasitics -placement

# scan_en is held at 0 in this mode, so the timer sees no slew on its buffer tree, which shift
# mode switches. The hold is lifted while the tree is repaired.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] port_hold.tcl]
port_hold -20
repair_timing_helper
port_hold 0
unset ::port_hold_edges
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
