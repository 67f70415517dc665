source [file join [file dirname [info script]] read_final.tcl]

set gated_limit_pct 90.0
set standby_limit_pct 15.0
set failures 0

# flip-flops behind a clock gate, through any buffers and inverters of the tree
set flops 0
set gated 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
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
puts "FIGURE flops $flops"
puts "FIGURE gated_flops $gated"
puts [format "FIGURE gated_flops_pct %.2f" $gated_pct]
if {$gated_pct < $gated_limit_pct} {
  puts [format "gated share %.2f%% under %.0f%%" $gated_pct $gated_limit_pct]
  incr failures
}

# power at the typical corner with the extracted parasitics
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_spef $::env(OWN_SPEF)
# the constraints as the worst-path report reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# standard-cell power is the sequential, combinational and clock groups; macros and pads are left out
proc captured {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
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
  set report [captured report_power]
  set total 0.0
  set groups 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group power]} {
      set total [expr {$total + $power}]
      incr groups
    }
  }
  if {$groups != 3} {
    puts "error: report_power for $run has $groups of the three cell groups"
    puts $report
    puts FAIL
    exit 1
  }
  return $total
}

set workload [cell_power workload $::env(OWN_WORKLOAD_VCD)]
set idle [cell_power idle $::env(OWN_IDLE_VCD)]
if {$workload <= 0.0} {
  puts "error: no standard-cell power under the workload"
  puts FAIL
  exit 1
}
set standby_pct [expr {100.0 * $idle / $workload}]
puts [format "FIGURE cell_power_workload_mw %.3f" [expr {$workload * 1e3}]]
puts [format "FIGURE cell_power_idle_mw %.3f" [expr {$idle * 1e3}]]
puts [format "FIGURE standby_power_pct %.2f" $standby_pct]
if {$standby_pct > $standby_limit_pct} {
  puts [format "standby power %.2f%% of full load, over %.0f%%" $standby_pct $standby_limit_pct]
  incr failures
}
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
