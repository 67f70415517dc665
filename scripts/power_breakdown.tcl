source [file join [file dirname [info script]] read_final.tcl]
source [file join [file dirname [info script]] .. flow vt_swap_guard.tcl]

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# class of every standard cell: the clock network walked from each clock's source, where a gate
# opens the part below it, and everything else by its flip-flops and logic
set class [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend nets [list [$term getNet] 0]
    }
  }
}
while {[llength $nets] > 0} {
  lassign [lindex $nets end] net below
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $class $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      dict set class $name [expr {$below ? "gated flip-flops" : "ungated flip-flops"}]
      continue
    }
    if {[string match ICG* $master]} {
      dict set class $name "clock gates"
      set next 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      dict set class $name [expr {$below ? "tree below the gates" : "tree above the gates"}]
      set next $below
    } else {
      dict set class $name "other clock loads"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] $next]
      }
    }
  }
}

vt_index
set cells {}
set objects {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [vt_split [$master getName]] eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {![info exists ::vt_sta($name)] || [get_property $::vt_sta($name) liberty_cell] eq ""} {
    continue
  }
  lappend cells $name
  lappend objects $::vt_sta($name)
  if {![dict exists $class $name]} {
    dict set class $name [expr {[regexp {^(SDF|DFF)} [$master getName]] ? "flip-flops off the tree" : "logic"}]
  }
  set cell_flavour($name) [lindex [vt_split [$master getName]] 1]
}

# unit of each cell: a named register's or macro's own, and for logic and buffers that of the nearest
# register or macro that they feed, walking back from every one of them at once
proc unit_prefix {name} {
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)[.\[]} $name -> prefix]} {
    return $prefix
  }
  return ""
}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set prefix [unit_prefix [$inst getName]]
  if {$prefix ne "" && ([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]])} {
    set cell_unit([$inst getName]) $prefix
    lappend queue $inst
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  set prefix $cell_unit([$inst getName])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if {[info exists cell_unit($name)] || [dict exists $class $name] && [string match *tree* [dict get $class $name]]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]] || [[$source getMaster] isBlock]} {
        continue
      }
      set cell_unit($name) $prefix
      lappend queue $source
    }
  }
}
foreach name $cells {
  if {![info exists cell_unit($name)]} {
    set kind [dict get $class $name]
    set cell_unit($name) [expr {[string match *tree* $kind] || $kind eq "clock gates" ? "clock tree and gates" : "feeds no register"}]
  }
}
puts "breakdown: [llength $cells] cells with Liberty"

# power of every cell in one run, summed by class, by flavour and by unit
proc run_power {run vcd} {
  global cells objects class cell_flavour cell_unit
  unset_power_activity -pins [get_pins *] -input_ports [all_inputs]
  read_vcd -scope $::env(OWN_VCD_SCOPE) $vcd
  set annotation [captured report_activity_annotation]
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
    puts "error: the $run dump leaves pins without activity"
    puts FAIL
    exit 1
  }
  set rows 0
  set ::idle_cells {}
  array unset ::sum_$run
  foreach line [split [captured report_power -instances $objects -digits 7] \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
        || ![string is double -strict $internal] || ![dict exists $class $name]} {
      continue
    }
    incr rows
    set dynamic [expr {$internal + $switching}]
    if {$run eq "idle" && $dynamic > 0.0} {
      lappend ::idle_cells [list $dynamic $name]
    }
    foreach key [list "class,[dict get $class $name]" "flavour,$cell_flavour($name)" "unit,$cell_unit($name)" total] {
      set ::sum_${run}($key,dynamic) [expr {[get_or_zero ::sum_${run}($key,dynamic)] + $dynamic}]
      set ::sum_${run}($key,leakage) [expr {[get_or_zero ::sum_${run}($key,leakage)] + $leakage}]
      set ::sum_${run}($key,count) [expr {[get_or_zero ::sum_${run}($key,count)] + 1}]
    }
  }
  if {$rows != [llength $cells]} {
    puts "error: report_power lists $rows of the [llength $cells] cells in the $run run"
    puts FAIL
    exit 1
  }
}

proc get_or_zero {name} {
  upvar #0 $name value
  return [expr {[info exists value] ? $value : 0.0}]
}

proc table {title kind} {
  set keys {}
  foreach name [array names ::sum_idle "$kind,*,count"] {
    lappend keys [lindex [split $name ,] 1]
  }
  puts "\n$title (uW at $::env(OWN_CORNER))"
  puts [format "%-26s %7s %12s %12s %12s %12s" $kind cells "idle dyn" "load dyn" "leakage" "idle total"]
  foreach key [lsort $keys] {
    set idle_dynamic [expr {1e6 * [get_or_zero ::sum_idle($kind,$key,dynamic)]}]
    set load_dynamic [expr {1e6 * [get_or_zero ::sum_workload($kind,$key,dynamic)]}]
    set leakage [expr {1e6 * [get_or_zero ::sum_idle($kind,$key,leakage)]}]
    puts [format "%-26s %7d %12.1f %12.1f %12.1f %12.1f" $key [expr {int([get_or_zero ::sum_idle($kind,$key,count)])}] \
            $idle_dynamic $load_dynamic $leakage [expr {$idle_dynamic + $leakage}]]
  }
}

proc ratio_line {label} {
  set idle_dynamic [get_or_zero ::sum_idle(total,dynamic)]
  set load_dynamic [get_or_zero ::sum_workload(total,dynamic)]
  set leakage [get_or_zero ::sum_idle(total,leakage)]
  set load_leakage [get_or_zero ::sum_workload(total,leakage)]
  set ratio [expr {100.0 * ($idle_dynamic + $leakage) / ($load_dynamic + $load_leakage)}]
  # the leakage at which the ratio would be 15% with both runs' dynamic power as they stand
  set fits [expr {(0.15 * $load_dynamic - $idle_dynamic) / 0.85}]
  puts [format "FIGURE %s_standby_pct %.2f" $label $ratio]
  puts [format "FIGURE %s_idle_dynamic_uw %.1f" $label [expr {1e6 * $idle_dynamic}]]
  puts [format "FIGURE %s_workload_dynamic_uw %.1f" $label [expr {1e6 * $load_dynamic}]]
  puts [format "FIGURE %s_leakage_uw %.1f" $label [expr {1e6 * $leakage}]]
  puts [format "FIGURE %s_leakage_that_fits_uw %.1f" $label [expr {1e6 * $fits}]]
}

run_power idle $::env(OWN_IDLE_VCD)
puts "\ncells that toggle most with no traffic (uW at $::env(OWN_CORNER))"
foreach entry [lrange [lsort -real -decreasing -index 0 $::idle_cells] 0 24] {
  lassign $entry dynamic name
  set inst [$block findInst $name]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getNet] getName]
    }
  }
  puts [format "%8.2f %-28s %-22s %s -> %s" [expr {1e6 * $dynamic}] [dict get $class $name] \
          [[$inst getMaster] getName] $name [join $outputs { }]]
}
run_power workload $::env(OWN_WORKLOAD_VCD)
table "power by class" class
table "power by flavour" flavour
table "power by unit" unit
ratio_line layout

# the swaps that a stage made, by change and unit, with the worst transitions on their output nets
if {[info exists ::env(OWN_SWAP_LIST)] && $::env(OWN_SWAP_LIST) ne ""} {
  array set changes {}
  set swapped_cells {}
  set stream [open $::env(OWN_SWAP_LIST)]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name before after]} {
      continue
    }
    set key "[lindex [vt_split $before] 1]>[lindex [vt_split $after] 1],$cell_unit($name)"
    set changes($key) [expr {[info exists changes($key)] ? $changes($key) + 1 : 1}]
    lappend swapped_cells $name
  }
  close $stream
  puts "\nswaps by change and unit"
  foreach key [lsort [array names changes]] {
    lassign [split $key ,] change unit
    puts [format "%-8s %-26s %7d" $change $unit $changes($key)]
  }
  set slews {}
  foreach name $swapped_cells {
    lappend slews [list [vt_output_slew $name] $name]
  }
  puts "\nworst transitions on the output nets of swapped cells (ps at $::env(OWN_CORNER))"
  foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
    lassign $entry slew name
    puts [format "%8.1f %-22s %s" $slew [[[$block findInst $name] getMaster] getName] $name]
  }
}

# dry run of the swaps under the guard, in this session only
if {[info exists ::env(OWN_DRY_RUN)] && $::env(OWN_DRY_RUN)} {
  set ::vt_guard_ps [expr {$::env(OWN_GUARD_PS) + $::env(OWN_MARGIN_PS)}]
  set ::vt_slew_ps $::env(OWN_SLEW_PS)
  set ::vt_batch $::env(OWN_BATCH)
  set ::vt_free_ps $::env(OWN_FREE_PS)
  vt_read_table $::env(OWN_VT_TABLE)
  set_max_transition $::vt_slew_ps [current_design]
  set excluded [vt_clock_cells]
  set before [vt_under_guard]
  set leaf_flops [vt_leaf_flops $before]
  set excluded [dict merge $excluded $leaf_flops]
  puts "dry run: guard $::env(OWN_GUARD_PS) ps and $::env(OWN_MARGIN_PS) ps for the sign-off's extraction,\
    transition $::vt_slew_ps ps, [dict size $before] endpoints under the guard, [dict size $excluded] cells kept\
    ([dict size $leaf_flops] flip-flops on their clock leaves)"
  set swapped [concat [vt_pass SL L $excluded] [vt_pass L R $excluded]]
  lassign [vt_settle $swapped] swapped returned
  puts "dry run: [llength $swapped] swaps kept, $returned returned when settled"
  lassign [vt_restore_under_guard $before $swapped] swapped lost
  puts "dry run: [llength $swapped] swaps kept, [dict size $before] endpoints under the guard before, $lost of them lost slack"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  run_power idle $::env(OWN_IDLE_VCD)
  run_power workload $::env(OWN_WORKLOAD_VCD)
  table "power by flavour after the dry run" flavour
  table "power by class after the dry run" class
  ratio_line dry_run
}
puts PASS
