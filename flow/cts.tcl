source $::env(CLOCK_LAYERS_TCL)

# the tree is built to 40 ps, which leaves 10 ps of the 50 ps limit to the routed wires and the
# macro buffers hung on it later. The constraints are read again after the tree.
set_max_transition 40 -clock_path [all_clocks]

# wide clock gates beside the root
# a gate whose registers spread over half the core or more is moved to the middle of the
# clock's registers, where the tree starts, so that its subtree fans out from the root like
# the ungated one instead of from a corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set wide_x [expr {([$core xMax] - [$core xMin]) / 2}]
set wide_y [expr {([$core yMax] - [$core yMin]) / 2}]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set root_x [expr {$sum_x / $count}]
set root_y [expr {$sum_y / $count}]
set moved 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $wide_x
      && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < $wide_y} {
    continue
  }
  $gate setLocation [expr {$root_x + ($moved % 4) * 2 * $dbu}] [expr {$root_y + ($moved / 4) * 1 * $dbu}]
  utl::info FLW 966 "[$gate getName] moved beside the clock root"
  incr moved
}
if {$moved} {
  detailed_placement
}

# macro clock pins off the tree
# the tree builder would give the macros a tree of their own, clocked well ahead of the
# registers, and hold repair could not fill that gap. The pins are cut here and joined to the
# register tree after it is built.
set ::macro_clock_pins {}
set macros 0
set clocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set found [llength $::macro_clock_pins]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
  if {[llength $::macro_clock_pins] > $found} {
    incr clocked
  }
}
utl::info FLW 961 "[llength $::macro_clock_pins] clock pins of $macros macros taken off the tree"
if {$clocked != $macros} {
  utl::error FLW 962 "[expr {$macros - $clocked}] of $macros macros have no clock pin on a clock net"
}
