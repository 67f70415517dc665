source [file join [file dirname [info script]] read_final.tcl]
source [file join [file dirname [info script]] spare_report.tcl]

set gated_limit_pct 90.0
set standby_limit_pct 15.0
set failures 0

# the gated share is judged at TT, and standby at the corners that the configuration names; standby
# at any other corner is only reported
set corner $::env(OWN_CORNER)
set judged [expr {$corner eq "TT"}]
set standby_judged [expr {$corner in $::env(OWN_STANDBY_CORNERS)}]
set tag [string tolower $corner]

# flip-flops behind a clock gate, through any buffers and inverters of the tree; free spare
# flip-flops count among them, clocked from their tie nets and so not gated
set spares [spare_cells $block]
set flops 0
set gated 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  if {[is_free_spare $spares [$inst getName]]} {
    incr spare_flops
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      incr gated
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if {$flops == 0} {
  puts "error: no flip-flops in the design"
  puts FAIL
  exit 1
}
set gated_pct [expr {100.0 * $gated / $flops}]
puts "gated share counts $spare_flops free spare flip-flops as not gated, of [dict size $spares] cells named spare_"
if {$judged} {
  puts "FIGURE flops $flops"
  puts "FIGURE gated_flops $gated"
  puts [format "FIGURE gated_flops_pct %.2f" $gated_pct]
  if {$gated_pct < $gated_limit_pct} {
    puts [format "gated share %.2f%% under %.0f%%" $gated_pct $gated_limit_pct]
    incr failures
  }
}

# power at the corner's libraries with the extracted parasitics
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_spef $::env(OWN_SPEF)
# the constraints as the worst-path report reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# standard-cell power is the sequential, combinational and clock groups; macros and pads are left out
proc cell_groups {run report column} {
  set sum 0.0
  set groups 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
           internal switching leakage total]} {
      set sum [expr {$sum + [set $column]}]
      incr groups
    }
  }
  if {$groups != 3} {
    puts "error: report_power for $run has $groups of the three cell groups"
    puts $report
    puts FAIL
    exit 1
  }
  return $sum
}

proc cell_power {run vcd} {
  # activities of the previous dump are cleared first, so that a pin missing from this one shows
  unset_power_activity -pins [get_pins *] -input_ports [all_inputs]
  read_vcd -scope $::env(OWN_VCD_SCOPE) $vcd
  set annotation [captured report_activity_annotation]
  puts "$run: [join [lrange [split [string trim $annotation] \n] 0 6] {; }]"
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
    puts "error: the $run dump leaves pins without activity"
    puts FAIL
    exit 1
  }
  return [cell_groups $run [captured report_power] total]
}

set workload [cell_power workload $::env(OWN_WORKLOAD_VCD)]
set idle [cell_power idle $::env(OWN_IDLE_VCD)]
if {$workload <= 0.0} {
  puts "error: no standard-cell power under the workload"
  puts FAIL
  exit 1
}
set standby_pct [expr {100.0 * $idle / $workload}]
if {$judged} {
  puts [format "FIGURE cell_power_workload_mw %.3f" [expr {$workload * 1e3}]]
  puts [format "FIGURE cell_power_idle_mw %.3f" [expr {$idle * 1e3}]]
  puts [format "FIGURE standby_power_pct %.2f" $standby_pct]
} else {
  puts [format "FIGURE cell_power_workload_mw_$tag %.3f" [expr {$workload * 1e3}]]
  puts [format "FIGURE cell_power_idle_mw_$tag %.3f" [expr {$idle * 1e3}]]
  puts [format "FIGURE standby_pct_$tag %.2f" $standby_pct]
}
if {$standby_pct > $standby_limit_pct} {
  if {$standby_judged} {
    puts [format "standby power at $corner %.2f%% of full load, over %.0f%%" $standby_pct $standby_limit_pct]
    incr failures
  } else {
    puts [format "weakness: standby at $corner %.2f%% of full load, over %.0f%%" $standby_pct $standby_limit_pct]
  }
}

# leakage of the idle run by threshold flavour, from the cell name's suffix
set members {}
set unknown {}
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> suffix]} {
    dict lappend members $suffix $cell
  } else {
    dict incr unknown [$master getName]
  }
}
if {[dict size $unknown] > 0} {
  puts "error: [tcl::mathop::+ {*}[dict values $unknown]] cells of no known flavour, of [join [lsort [dict keys $unknown]] {, }]"
  incr failures
}

set flavour_sum 0.0
foreach {suffix flavour} {L lvt SL slvt R rvt} {
  set leakage 0.0
  if {[dict exists $members $suffix]} {
    set cells [dict get $members $suffix]
    set rows 0
    foreach line [split [captured report_power -instances $cells -digits 6] \n] {
      if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching row_leakage total]
          && [string is double -strict $row_leakage]} {
        set leakage [expr {$leakage + $row_leakage}]
        incr rows
      }
    }
    if {$rows != [llength $cells]} {
      puts "error: report_power lists $rows of the [llength $cells] [string toupper $flavour] cells"
      incr failures
    }
  }
  puts [format "FIGURE leakage_uw_${flavour}_$tag %.3f" [expr {$leakage * 1e6}]]
  set flavour_sum [expr {$flavour_sum + $leakage}]
}

# the report adds up its groups in single precision, and over the design's cells they drift by up to
# about 1e-4 from the sum of the cells' own figures, so the flavours need only agree within 0.1%
set cell_leakage [cell_groups idle [captured report_power -digits 6] leakage]
puts [format "FIGURE leakage_uw_cells_$tag %.3f" [expr {$cell_leakage * 1e6}]]
if {abs($flavour_sum - $cell_leakage) > 1e-3 * $cell_leakage} {
  puts [format "error: the flavours' leakage adds up to %.3f uW, the cell groups' to %.3f uW" \
          [expr {$flavour_sum * 1e6}] [expr {$cell_leakage * 1e6}]]
  incr failures
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
