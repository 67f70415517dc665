set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the next SI pin on a chain, through the repeaters that repair put on it
proc next_scan_input {net repeaters_name} {
  upvar $repeaters_name repeaters
  set pending [list $net]
  for {set step 0} {$step < 8 && [llength $pending]} {incr step} {
    set further {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[is_repeater $inst]} {
          lappend repeaters $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set pending $further
  }
  return NULL
}

proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![string match SDF* [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[[$source findITerm CLK] getNet] ne "NULL" && [clock_root $source] ne $domain}]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# chains as stitched after global placement
set chains {}
set repeaters {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set chain {}
  while {$net ne "NULL"} {
    set input [next_scan_input $net repeaters]
    if {$input eq "NULL"} {
      break
    }
    lappend chain [$input getInst]
    set net [[[$input getInst] findITerm QN] getNet]
  }
  lappend chains $chain
}

# reorder each chain so that flops on one leaf of the clock tree follow each other
# a hop between two leaves meets the skew between them, which hold repair pays for with delay
# buffers, so the chain takes each leaf's flops in one run, in the order of the run's middle.
set hops_before 0
set hops_after 0
set ordered_chains {}
foreach chain $chains {
  set leaves [dict create]
  set position 0
  set previous ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    dict lappend leaves $leaf [list $position $inst]
    incr position
  }
  set runs {}
  dict for {leaf members} $leaves {
    set middle [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend runs [list $middle [lmap member $members {lindex $member 1}]]
  }
  set ordered {}
  foreach run [lsort -real -index 0 $runs] {
    lappend ordered {*}[lindex $run 1]
  }
  incr hops_after [expr {[llength $runs] - 1}]
  lappend ordered_chains $ordered
}

# restitch, keeping the rule that no chain ends on the first stage of a synchronizer
set index 0
foreach chain $ordered_chains {
  set domain [expr {$index == 0 ? "apb_pclk" : "clk"}]
  set tail [lindex $chain end]
  if {[first_stage $tail $domain]} {
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      if {![first_stage [lindex $chain $position] $domain]} {
        break
      }
    }
    set other [lindex $chain $position]
    set chain [lreplace $chain $position $position $tail]
    set chain [lreplace $chain end end $other]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  $scan_out disconnect
  $scan_out connect $previous
  incr index
}

# repeaters of the old hops that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $repeaters] {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set loads 0
    if {$output ne "NULL"} {
      set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set repeaters $kept
}
utl::info FLW 945 "scan chains reordered by clock leaf: $hops_before hops between leaves before, $hops_after after, $removed repeaters removed"
