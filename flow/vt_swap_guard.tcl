# threshold-flavour swaps on a routed design under a setup guard and a transition limit.
# Needs the design linked with every flavour's slow-corner Liberty, its parasitics, the constraints
# with propagated clocks, and these globals: vt_guard_ps, vt_slew_ps, vt_free_ps, vt_batch. The guard
# is read on the flow's extraction, so callers add to it the margin that the sign-off's extraction
# needs.

proc vt_read_table {path} {
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[llength $line] != 5} {
      continue
    }
    lassign $line master base flavour leakage delay
    set ::vt_leakage($master) $leakage
    set ::vt_delay($master) $delay
    set ::vt_twin($base,$flavour) $master
  }
  close $stream
  if {[array size ::vt_leakage] == 0} {
    error "no cells in the flavour table $path"
  }
}

proc vt_split {master} {
  if {[regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# buffers, inverters and gates of the clock network, from each clock's source to the sinks
proc vt_clock_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set term [$block findBTerm [get_full_name $source]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  set cells [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# the timer's object of each cell by its layout name, which holds escaped brackets that a pattern
# would read as brackets
proc vt_index {} {
  array unset ::vt_sta
  foreach cell [get_cells *] {
    set ::vt_sta([[sta::sta_to_db_inst $cell] getName]) $cell
  }
}

# worst setup slack over the cell's pins, in ps, or INF where nothing through it is timed
proc vt_cell_slack {name} {
  set worst INF
  foreach pin [get_pins -of_objects $::vt_sta($name)] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# worst transition on the output net of the cell, at its driver and every load
proc vt_output_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects $::vt_sta($name) -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net] {
      set slew [get_property $load slew_max]
      if {$slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc vt_swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set target [[ord::get_db] findMaster $master]
  if {$target eq "NULL"} {
    error "no layout view of $master"
  }
  $inst swapMaster $target
}

# flip-flops clocked by the launch or capture leaf of a path under the guard: a swapped flip-flop
# loads its leaf less and moves that leaf's edge, which a path under the guard may not feel
proc vt_leaf_flops {under} {
  set leaves [dict create]
  foreach end [dict keys $under] {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      continue
    }
    set path [find_timing_paths -path_delay max -to $pin]
    foreach point [list [get_property $path startpoint] $pin] {
      if {[llength [get_ports -quiet [get_full_name $point]]] > 0} {
        continue
      }
      foreach iterm [[sta::sta_to_db_inst [get_cells -of_objects $point]] getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
          dict set leaves [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set flops [dict create]
  foreach net [dict keys $leaves] {
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      if {[$iterm isClocked]} {
        dict set flops [[$iterm getInst] getName] 1
      }
    }
  }
  return $flops
}

# endpoints under the guard before any swap, with their slack
proc vt_under_guard {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::vt_guard_ps -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# swaps a batch at once, and takes back every cell of it whose paths fell under the guard or whose
# output net went over the transition limit; a cell on a failing path is always in that set, since its
# own worst slack is the path's
proc vt_batch_swap {entries} {
  set batch {}
  set result [dict create swapped {} returned {} under 0 untimed 0 slew 0]
  foreach entry $entries {
    lassign $entry name master twin
    set slack [vt_cell_slack $name]
    if {$slack eq "INF"} {
      dict incr result untimed
      continue
    }
    if {$slack < $::vt_guard_ps} {
      dict incr result under
      continue
    }
    vt_swap_master $name $twin
    lappend batch $entry
  }
  foreach entry $batch {
    lassign $entry name master twin
    if {[vt_cell_slack $name] < $::vt_guard_ps} {
      vt_swap_master $name $master
      dict lappend result returned $entry
    } elseif {[vt_output_slew $name] > $::vt_slew_ps} {
      vt_swap_master $name $master
      dict incr result slew
    } else {
      dict lappend result swapped $entry
    }
  }
  return $result
}

# one pass from flavour $from to flavour $to. Cells whose paths keep more than vt_free_ps over the
# guard go first in one batch, since no order could bar them, and those that it takes back join the
# rest, which go in batches of vt_batch, most leakage saved per picosecond lost first.
proc vt_pass {from to excluded} {
  set block [ord::get_db_block]
  set free {}
  set ranked {}
  set untimed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set parts [vt_split $master]
    if {$parts eq "" || [lindex $parts 1] ne $from || ![info exists ::vt_leakage($master)]
        || [dict exists $excluded $name]} {
      continue
    }
    set base [lindex $parts 0]
    if {![info exists ::vt_twin($base,$to)]} {
      continue
    }
    set twin $::vt_twin($base,$to)
    set saved [expr {$::vt_leakage($master) - $::vt_leakage($twin)}]
    set lost [expr {max($::vt_delay($twin) - $::vt_delay($master), 0.1)}]
    set entry [list $name $master $twin [expr {$saved / $lost}] $saved]
    set slack [vt_cell_slack $name]
    if {$slack eq "INF"} {
      incr untimed
    } elseif {$slack >= $::vt_guard_ps + $::vt_free_ps} {
      lappend free $entry
    } else {
      lappend ranked $entry
    }
  }
  set candidates [expr {[llength $free] + [llength $ranked] + $untimed}]

  set result [vt_batch_swap $free]
  set swapped [dict get $result swapped]
  set under [dict get $result under]
  set slew [dict get $result slew]
  set first_step [llength $swapped]
  set ranked [lsort -real -decreasing -index 3 [concat $ranked [dict get $result returned]]]
  set guard 0
  for {set first 0} {$first < [llength $ranked]} {incr first $::vt_batch} {
    set result [vt_batch_swap [lrange $ranked $first [expr {$first + $::vt_batch - 1}]]]
    set swapped [concat $swapped [dict get $result swapped]]
    incr under [dict get $result under]
    incr slew [dict get $result slew]
    incr guard [llength [dict get $result returned]]
  }
  utl::info FLW 990 [format "flavour %s to %s: %d candidates, %d untimed, %d swapped (%d in the first step),\
    %d under the guard before, %d back for the guard, %d back for transition" $from $to $candidates $untimed \
    [llength $swapped] $first_step $under $guard $slew]
  return $swapped
}

# every swapped cell is checked again once all passes are done, the later pass's change first, and a
# cell that goes back takes back its earlier changes too
proc vt_settle {swapped} {
  set kept {}
  set returned 0
  set back [dict create]
  foreach entry [lreverse $swapped] {
    lassign $entry name master twin
    if {[dict exists $back $name] || [vt_cell_slack $name] < $::vt_guard_ps || [vt_output_slew $name] > $::vt_slew_ps} {
      vt_swap_master $name $master
      dict set back $name 1
      incr returned
    } else {
      lappend kept $entry
    }
  }
  return [list [lreverse $kept] $returned]
}

# endpoints that stood under the guard and lost slack
# SWAP_CLOCK_LOSS_PS lets such a path lose a little through its clocks: swapped flip-flops on other
# leaves of the same buffers move its edges by up to about a picosecond
proc vt_lost {under} {
  set allowed [expr {[info exists ::env(SWAP_CLOCK_LOSS_PS)] ? $::env(SWAP_CLOCK_LOSS_PS) : 0.0}]
  set lost {}
  foreach end [dict keys $under] {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports $end]
    }
    set path [find_timing_paths -path_delay max -to $pin]
    if {[get_property $path slack] < [dict get $under $end] - $allowed} {
      lappend lost $path
    }
  }
  return $lost
}

proc vt_restore_side_loads {under lost swapped} {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach path $lost {
    set end [get_full_name [get_property $path endpoint]]
    utl::info FLW 1104 [format "flavour swaps: %s at %.2f ps, %.2f ps at the start" $end [get_property $path slack] \
      [dict get $under $end]]
    foreach point [get_property $path points] {
      set iterm [$block findITerm [get_full_name [get_property $point pin]]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        dict set loads [[$load getInst] getName] 1
      }
    }
  }
  set kept {}
  set returned 0
  foreach entry $swapped {
    lassign $entry name master twin
    if {[dict exists $loads $name]} {
      vt_swap_master $name $master
      incr returned
    } else {
      lappend kept $entry
    }
  }
  utl::info FLW 1105 "flavour swaps: $returned cells on the nets of those paths go back"
  return $kept
}

# a path under the guard holds no swapped cell, so it can lose slack only through its clocks: a
# swapped flip-flop loads its leaf net less and moves that leaf's edge. The swapped flip-flops on the
# launch and capture leaves of each such path go back, for up to three rounds.
proc vt_restore_under_guard {under swapped} {
  for {set round 1} {$round <= 3} {incr round} {
    set lost [vt_lost $under]
    if {[llength $lost] == 0} {
      return [list $swapped 0]
    }
    set leaves [dict create]
    foreach path $lost {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            dict set leaves [[$iterm getNet] getName] 1
          }
        }
      }
    }
    set kept {}
    set returned 0
    foreach entry [lreverse $swapped] {
      lassign $entry name master twin
      set back 0
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL" && [dict exists $leaves [[$iterm getNet] getName]]} {
          set back 1
        }
      }
      if {$back} {
        vt_swap_master $name $master
        incr returned
      } else {
        lappend kept $entry
      }
    }
    set kept [lreverse $kept]
    utl::info FLW 989 "flavour swaps: [llength $lost] paths under the guard lost slack, $returned flip-flops on their leaves go back"
    set swapped $kept

    # with no swapped flip-flop on their leaves, such a path can still lose slack through the input
    # pins that swapped cells hang on its nets, which differ by flavour: those cells go back
    if {$returned == 0} {
      set swapped [vt_restore_side_loads $under $lost $swapped]
    }
  }
  return [list $swapped [llength [vt_lost $under]]]
}
