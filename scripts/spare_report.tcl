# spare cells as the checks see them, by the rules of spare_report.py

# instances on a net besides the pin given, with a port as an empty name
proc spare_others {net iterm} {
  if {$net eq "NULL"} {
    return {}
  }
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others [[$other getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend others ""
  }
  return $others
}

# every instance named spare_ with its state: free while each input sits on the group's tie net and
# no output drives anything, used otherwise. The tie cell, whose output is the tie net, stays free
# while only free spares of its group load it, so an ECO that keeps one input of a used spare tied
# low uses the tie cell too.
proc spare_cells {block} {
  set states [dict create]
  set tie_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_(\d{3})_[a-z0-9]+$} $name -> group]} {
      dict set states $name used
      continue
    }
    set tie spare_${group}_tie
    set free 1
    set tie_output NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ne $tie} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[$net getName] eq $tie} {
          set tie_output $iterm
        } elseif {[llength [spare_others $net $iterm]] > 0} {
          set free 0
        }
      }
    }
    if {$tie_output ne "NULL"} {
      lappend tie_cells [list $inst $group $tie_output $free]
    } else {
      dict set states $name [expr {$free ? "free" : "used"}]
    }
  }

  foreach entry $tie_cells {
    lassign $entry inst group iterm free
    foreach load [spare_others [$iterm getNet] $iterm] {
      set state [expr {[dict exists $states $load] ? [dict get $states $load] : "none"}]
      if {$state ne "free" || ![string match spare_${group}_* $load]} {
        set free 0
      }
    }
    dict set states [$inst getName] [expr {$free ? "free" : "used"}]
  }
  return $states
}

proc is_free_spare {states name} {
  return [expr {[dict exists $states $name] && [dict get $states $name] eq "free"}]
}

proc free_spare_names {states} {
  set names {}
  dict for {name state} $states {
    if {$state eq "free"} {
      lappend names $name
    }
  }
  return $names
}
