set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the port that drives a net, through at most two buffers or inverters
proc port_behind {net} {
  for {set depth 0} {$depth < 3} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc guide {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 931 "$name: [llength $insts] cells"
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set column_width 35.0

# port registers, also those whose enable is a multiplexer on D
set ingress {}
set egress {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    set ports [list [port_behind [$data getNet]]]
    set driver [driver_of [$data getNet]]
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ports [port_behind [$iterm getNet]]
        }
      }
    }
    if {[lsearch -glob $ports ing*] >= 0} {
      lappend ingress $inst
    }
  }
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set port ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            foreach bterm [[$other getNet] getBTerms] { set port [$bterm getName] }
          }
        }
      }
    }
    foreach bterm [[$output getNet] getBTerms] { set port [$bterm getName] }
    if {[string match egr* $port]} {
      lappend egress $inst
    }
  }
}

# the ingress registers stay beside the cell buffer row, as their pins do, so that the write
# buses run east over the row on M6 and leave the rows below it to the read buses
set row_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
guide ingress_column $ingress $core_left $row_bottom [expr {$core_left + $column_width}] $core_top
guide egress_column $egress [expr {$core_right - $column_width}] $core_bottom $core_right $row_bottom

# read registers of each bank pair, at the foot of its channel
# a guide is a fence to every other cell, so it reaches only halfway up the write data pins.
# The write selection and the repeaters of the write buses, which arrive over the row, keep the
# upper part of the channel, and the read nets run down past them to the registers.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set net [[$inst findITerm {addr_in[0]}] getNet]
  dict lappend pairs [$net getName] $inst
}
set index 0
set ordered {}
foreach pair [dict values $pairs] {
  lappend ordered [list [lindex [[lindex $pair 0] getLocation] 0] $pair]
}
foreach entry [lsort -integer -index 0 $ordered] {
  set pair [lindex $entry 1]
  set members {}
  set write_pins {}
  foreach macro $pair {
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match wd_in* $pin]} {
        lappend write_pins [expr {[[$iterm getBBox] yMin] / double($dbu)}]
      }
      if {[$iterm getNet] eq "NULL" || ![string match rd_out* $pin]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend members $inst
        }
      }
    }
  }
  set boxes {}
  foreach macro $pair {
    lappend boxes [$macro getBBox]
  }
  set left [expr {min([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) / double($dbu)}]
  set right [expr {max([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin]) / double($dbu)}]
  set bottom [expr {[[lindex $boxes 0] yMin] / double($dbu)}]
  set write_pins [lsort -real $write_pins]
  set top [expr {([lindex $write_pins 0] + [lindex $write_pins end]) / 2.0}]
  guide bank_channel_$index [lsort -unique $members] [expr {$left + 1.0}] $bottom [expr {$right - 1.0}] $top

  # the read nets of the pair turn east below its channel, and the address and clock pins of
  # both macros face the same spot, so global placement keeps it free of cells
  create_blockage -region [list [expr {$left - 5.0}] [expr {$bottom - 8.0}] [expr {$right + 5.0}] $bottom] -soft
  incr index
}

# a strip along the foot of the row, which the read buses follow east to the egress
set row_left $core_right
set row_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin] / double($dbu))}]
    set row_right [expr {max($row_right, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
create_blockage -region [list $row_left [expr {$row_bottom - 3.0}] $row_right $row_bottom] -soft

# below that strip, and on to the egress column, the cells are held to 30% during global
# placement, so that the read buses find room on M2 to M6 between them. The limit is lifted
# again before legalization, which would otherwise find the taps under it over the limit.
create_blockage -region [list $row_left [expr {$row_bottom - 22.0}] [expr {$core_right - $column_width}] \
  [expr {$row_bottom - 3.0}]] -max_density 30
