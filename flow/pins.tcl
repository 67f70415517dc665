set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc bus {name low high} {
  set bits {}
  if {$low <= $high} {
    for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  } else {
    for {set i $low} {$i >= $high} {incr i -1} { lappend bits "$name\[$i\]" }
  }
  return $bits
}

proc spread {pins layer x0 y0 x1 y1} {
  set count [llength $pins]
  set index 0
  foreach pin $pins {
    set fraction [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# west edge, south to north: ingress control, then both ports bit by bit
# the pins stand beside the cell buffer row, so that both write buses cross it on M6 straight
# to the channels and leave the south band to the read data.
set buffer_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set west {ing0_valid ing0_sop ing0_ready ing1_valid ing1_sop ing1_ready}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend west "ing0_data\[$bit\]" "ing1_data\[$bit\]"
}
spread $west M4 $die_left [expr {$core_top - $buffer_height}] $die_left $core_top

# east edge, south to north: egress 0 from bit 255 down, credits, egress 1 from bit 0 up
# both headers and the link fields meet at the middle, next to the credit inputs. The pins keep
# to the south band, below the cell buffer row, so that no read data has to cross the macros.
set east [concat [bus egr0_data 255 0] [bus egr0_link 0 2] {egr0_sop egr0_valid} \
  [bus crd_return 0 7] {egr1_valid egr1_sop} [bus egr1_link 0 2] [bus egr1_data 0 255]]
spread $east M4 $die_right $core_bottom $die_right [expr {$core_top - $buffer_height}]

# south edge, clk at the middle
set middle [expr {($die_left + $die_right) / 2.0}]
set pitch 0.96
place_pin -pin_name clk -layer M5 -location [list $middle $die_bottom] -force_to_die_boundary
set south_west [concat {rst_n scan_en} [bus scan_in 15 0]]
set south_east [concat {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite} [bus apb_paddr 0 11] \
  [bus apb_pwdata 0 31] [bus apb_prdata 0 31] {apb_pready apb_pslverr} [bus scan_out 0 15]]
set west_end [expr {$middle - $pitch * ([llength $south_west] + 0.5)}]
spread [lreverse $south_west] M5 $west_end $die_bottom [expr {$middle - $pitch / 2.0}] $die_bottom
set east_end [expr {$middle + $pitch * ([llength $south_east] + 0.5)}]
spread $south_east M5 [expr {$middle + $pitch / 2.0}] $die_bottom $east_end $die_bottom

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "pins without a place: [lrange $unplaced 0 9]"
}
