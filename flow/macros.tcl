set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# widths of the port columns and macro channels, derived in the plan
set ingress_column 35.0
set egress_column 35.0
set bank_channel 9.9
set table_channel 9.0
set descriptor_channel 9.0

# macros that stand back to back keep apart by the M4 spacing of wide metal (0.072 um), since
# their M4 blockages cover them whole. Narrower than the row halo, the gap holds no row.
set back_to_back 0.072

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# the supply and signal pins lie on M4 tracks (pitch 0.048 um from 0.012 um) only if an
# unmirrored macro starts on a multiple of 0.048 um and a mirrored one 0.024 um past it.
proc put_macro {inst x y orientation} {
  set track 0.048
  if {$orientation in {MX R180}} {
    set y [expr {[snap [expr {$y - $track / 2}] $track] + $track / 2}]
  } else {
    set y [snap $y $track]
  }
  set x [snap $x 0.054]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [expr {$x + [lindex [master_size $inst] 0]}]
}

proc expect_count {master_name insts count} {
  if {[llength $insts] != $count} {
    utl::error FLW 901 "expected $count instances of $master_name, found [llength $insts]"
  }
}

# cell buffer, north row
# the two macros of a bank pair share their address nets, so pairs are found by the net on addr_in[0].
set buffer_macros [macros_of fakeram_256x128]
expect_count fakeram_256x128 $buffer_macros 8
set bank_pairs [dict create]
foreach inst $buffer_macros {
  set net [[$inst findITerm {addr_in[0]}] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 902 "[$inst getName] has no net on addr_in\[0\]"
  }
  dict lappend bank_pairs [$net getName] $inst
}
dict for {net pair} $bank_pairs {
  if {[llength $pair] != 2} {
    utl::error FLW 903 "address net $net drives [llength $pair] cell buffer macros, not 2"
  }
}
set bank_pairs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} [dict values $bank_pairs]]

# the pairs stand back to back, since a gap between them would leave short rows that need
# supply straps of their own. The spare width goes to both ends of the row.
lassign [master_size [lindex $buffer_macros 0]] buffer_width buffer_height
set pair_width [expr {2 * $buffer_width + $bank_channel}]
set row_left [expr {$core_left + $ingress_column}]
set row_right [expr {$core_right - $egress_column}]
set row_margin [expr {($row_right - $row_left - 4 * $pair_width - 3 * $back_to_back) / 2.0}]
if {$row_margin < 0} {
  utl::error FLW 904 "the core is too narrow for four bank pairs between the port columns"
}
set buffer_y [expr {floor(($core_top - $buffer_height - 0.024) / 0.048 + 1e-6) * 0.048 + 0.024}]
set x [expr {$row_left + $row_margin - $back_to_back}]
foreach pair $bank_pairs {
  lassign $pair west east
  set x [put_macro $west [expr {$x + $back_to_back}] $buffer_y R180]
  set x [put_macro $east [expr {$x + $bank_channel}] $buffer_y MX]
}

# tree table, south-west
set table_macros [macros_of fakeram_256x64]
expect_count fakeram_256x64 $table_macros 4
lassign [master_size [lindex $table_macros 0]] table_width table_height
set x [expr {$core_left + $ingress_column - $back_to_back}]
foreach {west east} $table_macros {
  set x [put_macro $west [expr {$x + $back_to_back}] $core_bottom MY]
  set x [put_macro $east [expr {$x + $table_channel}] $core_bottom R0]
}
set table_right $x

# descriptors, centre of the south band
# they stand on the core edge, centred where the tree table leaves room and else against its end,
# so that no narrow rows are left between the two.
set descriptor_macros [macros_of fakeregfile_128x64]
expect_count fakeregfile_128x64 $descriptor_macros 2
lassign [master_size [lindex $descriptor_macros 0]] descriptor_width descriptor_height
set x [expr {max($table_right + $back_to_back, ($core_left + $core_right) / 2.0 - $descriptor_width - $descriptor_channel / 2.0)}]
lassign $descriptor_macros west east
set x [put_macro $west $x $core_bottom MY]

# the signal pins of a register file stand 0.024 um from its supply pins on the same M4 track.
# The router reaches the west-facing ones without touching those only from the M3 track that
# lies just outside the pin edge, which an odd multiple of the site width gives.
set x [snap [expr {$x + $descriptor_channel}] 0.054]
if {round($x / 0.054) % 2 == 0} {
  set x [expr {$x + 0.054}]
}
put_macro $east $x $core_bottom R0
