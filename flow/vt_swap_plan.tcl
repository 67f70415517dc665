# the swap list of a routed design, from its extraction at the slow corner: the functional mode
# chooses the swaps, and the shift mode takes back those whose output nets go over the transition
# limit there or whose paths fall under the guard
source [file join [file dirname [info script]] .. scripts read_final.tcl]
source [file join [file dirname [info script]] vt_swap_guard.tcl]

foreach lib $::env(SWAP_LIBS) {
  read_liberty $lib
}
read_spef $::env(SWAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(SWAP_SLEW_PS) [current_design]

# the router's, the own checks' and the sign-off's extractions read the starts' worst setup paths up to
# 8.2 ps apart, so the guard is read with a margin over it
set ::vt_guard_ps [expr {$::env(SWAP_GUARD_PS) + $::env(SWAP_MARGIN_PS)}]
set ::vt_slew_ps $::env(SWAP_SLEW_PS)
set ::vt_free_ps $::env(SWAP_FREE_PS)
set ::vt_batch $::env(SWAP_BATCH)
vt_read_table $::env(SWAP_TABLE)
vt_index
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the list holds each changed cell once, with its master at the start and at the end
set block [ord::get_db_block]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

proc write_list {path} {
  set stream [open $path w]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set before [dict get $::start_masters [$inst getName]]
    set after [[$inst getMaster] getName]
    if {$before ne $after} {
      puts $stream "[$inst getName] $before $after"
      incr changed
    }
  }
  close $stream
  puts "swap plan: $changed cells change master"
}

if {$::env(SWAP_MODE) eq "func"} {
  set excluded [vt_clock_cells]
  set spares 0
  set kept_registers 0
  set keep [expr {[info exists ::env(SWAP_KEEP)] ? $::env(SWAP_KEEP) : ""}]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set excluded [$inst getName] [[$inst getMaster] getName]
      incr spares
    }
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set excluded [$inst getName] [[$inst getMaster] getName]
        incr kept_registers
      }
    }
  }
  puts "swap plan: $spares spare cells and $kept_registers registers named in SWAP_KEEP kept"
  set under [vt_under_guard]
  set leaf_flops [vt_leaf_flops $under]
  set excluded [dict merge $excluded $leaf_flops]
  puts "swap plan: guard $::env(SWAP_GUARD_PS) ps and $::env(SWAP_MARGIN_PS) ps for the sign-off's extraction,\
    transition $::vt_slew_ps ps, [dict size $under] endpoints under the guard, [dict size $excluded] cells kept\
    ([dict size $leaf_flops] flip-flops on their clock leaves)"
  set swapped [concat [vt_pass SL L $excluded] [vt_pass L R $excluded]]
  lassign [vt_settle $swapped] swapped returned
  puts "swap plan: [llength $swapped] swaps kept, $returned returned when settled"

  lassign [vt_restore_under_guard $under $swapped] swapped lost
  puts "swap plan: [dict size $under] endpoints under the guard, $lost of them lost slack"
  if {$lost > 0} {
    puts FAIL
    exit 1
  }
} else {
  set swapped {}
  set stream [open $::env(SWAP_PLAN)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+) (\S+) (\S+)$} $line -> name master twin]} {
      vt_swap_master $name $twin
      lappend swapped [list $name $master $twin]
    }
  }
  close $stream
  lassign [vt_settle $swapped] swapped returned
  puts "swap plan in $::env(SWAP_MODE): [llength $swapped] swaps kept, $returned returned"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1
write_list $::env(SWAP_OUT)
puts PASS
