add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# channels between macros that stand side by side
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [$box yMin] [$box yMax]]
  }
}
set channels {}
set buffer_channels {}
foreach west $boxes {
  lassign $west west_name west_left west_right west_bottom west_top
  foreach east $boxes {
    lassign $east east_name east_left east_right east_bottom east_top
    set gap [expr {$east_left - $west_right}]
    if {$gap > 2.0 && $gap < 14.0 && $west_bottom < $east_top && $east_bottom < $west_top} {
      lappend channels [list $west_right $east_left [expr {max($west_bottom, $east_bottom) / double($dbu)}] \
        [expr {min($west_top, $east_top) / double($dbu)}] $west_name]
      if {$west_name eq "fakeram_256x128"} {
        lappend buffer_channels [expr {($west_right + $east_left) / 2.0}]
      }
    }
  }
}
set buffer_channels [lsort -real $buffer_channels]
if {[llength $buffer_channels] != 4} {
  utl::error FLW 952 "found [llength $buffer_channels] cell buffer channels, expected 4"
}

# M5 straps, three pairs in every channel
# the pitch is an eighth of the bank pair pitch, which centres a pair in each cell buffer
# channel and puts one inside the table and descriptor channels. Each channel gets two more
# pairs at half the pitch from its own, where they fit, because its rows hold the densest
# cells and meet no other strap. These two are cut back to the channel after the grid is built
# (pdn_trim.tcl), since across the south band their via stacks took the tracks of the read
# buses. Below the cell buffer row they reach through the channel mouth, whose rows were the
# worst drop when cut at the row.
set strap_width 0.312
set strap_spacing 0.072
set pair_span [expr {2 * $strap_width + $strap_spacing}]
set first_centre [lindex $buffer_channels 0]
set m5_pitch [expr {round(([lindex $buffer_channels 1] - $first_centre) / 8.0 / 0.001) * 0.001}]
set m5_offset [expr {fmod($first_centre - $pair_span / 2.0 - $core_left, $m5_pitch)}]
set channel_pairs {}
set ::channel_straps {}
foreach channel $channels {
  lassign $channel left right bottom top west_name
  set index [expr {ceil(($left + 1.0 - $core_left - $m5_offset) / $m5_pitch)}]
  set start [expr {$core_left + $m5_offset + $index * $m5_pitch}]
  if {$start + $pair_span > $right - 1.0} {
    utl::error FLW 953 [format "no M5 strap pair fits the channel from %.2f to %.2f um" $left $right]
  }
  if {$west_name eq "fakeram_256x128"} {
    set bottom [expr {$bottom - 8.0}]
  }
  foreach side {-0.5 0.5} {
    set extra [expr {$start + $side * $m5_pitch}]
    if {$extra >= $left + 1.0 && $extra + $pair_span <= $right - 1.0} {
      lappend channel_pairs $extra
      lappend ::channel_straps [list $extra [expr {$extra + $pair_span}] $bottom $top]
    }
  }
}

# M8 and M9 mesh
# every M5 strap reaches M8 through a stack of at most four cut rows, so that each M8 strap
# closes only a few M6 tracks, which the write buses need over the cell buffer row. The rail
# stacks keep M3 and M4 at minimum width for the same reason.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $m5_pitch -offset $m5_offset

# rows run up to a whole pitch past the last regular pair at the side edges of the core, and
# the egress column there holds the worst drop, so each side edge gets a pair of its own
set first_regular [expr {$core_left + $m5_offset}]
set last_regular [expr {$first_regular + floor(($core_right - $first_regular - $pair_span) / $m5_pitch) * $m5_pitch}]
set west_edge [expr {$core_left + 0.5}]
set east_edge [expr {$core_right - 0.5 - $pair_span}]
if {$first_regular - $west_edge > $pair_span + $strap_spacing} {
  lappend channel_pairs $west_edge
}
if {$east_edge - $last_regular > $pair_span + $strap_spacing} {
  lappend channel_pairs $east_edge
}
foreach start $channel_pairs {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $m5_pitch}] \
    -offset [expr {$start - $core_left}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {2 * $m5_pitch - 1.6}] -pitch [expr {4 * $m5_pitch}] \
  -offset [expr {$m5_offset + 2.5}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -min_width_layers {M3 M4}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps on their M4 supply pins, joined to the core M8 straps
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {1.0 0.5 1.0 0.5} \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
