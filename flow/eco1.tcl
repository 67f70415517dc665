source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_start.odb 5_eco1_start.sdc
source $::env(FASTROUTE_TCL)
source $::env(CLOCK_LAYERS_TCL)
source $::env(CLOCK_TRUNK_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the 1.0 database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$net getName]
}

# registers that the change reads or feeds
set index {}
set index_next {}
for {set bit 0} {$bit < 11} {incr bit} {
  set flop [register "registers.table_index\[$bit\]\$_SDFFE_PP0P_"]
  lappend index $flop
  lappend index_next [pin_net $flop D]
  set index_n($bit) [pin_net $flop QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set state_n($bit) [pin_net [register "registers.state\[$bit\]\$_SDFFE_PP0P_"] QN]
  set access_n($bit) [pin_net [register "tree_table.access_state\[$bit\]\$_SDFFE_PP0P_"] QN]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [pin_net [register "registers.address\[$bit\]\$_DFFE_PP_"] QN]
}
# address[0] and [1] stand at the far end of the block, so the decode takes the 1.0 gate that joins
# their outputs beside the register block instead of loading their long wires
set address_low_n {}
foreach iterm [[$block findNet $address_n(0)] getITerms] {
  set gate [$iterm getInst]
  if {[string match AND2x* [[$gate getMaster] getName]] && [$iterm isInputSignal]} {
    set inputs {}
    foreach pin {A B} {
      lappend inputs [pin_net $gate $pin]
    }
    if {[lsort $inputs] eq [lsort [list $address_n(0) $address_n(1)]]} {
      lappend address_low_n [pin_net $gate Y]
    }
  }
}
if {[llength $address_low_n] != 1} {
  error "found [llength $address_low_n] gates that join address\[0\] and \[1\]"
}
set reject_n [pin_net [register {registers.reject$_DFFE_PP_}] QN]
set write_n [pin_net [register {registers.write$_DFFE_PP_}] QN]
set write_data_n [pin_net [register {registers.write_data[1]$_DFFE_PP_}] QN]
set reset_n [pin_net [register {reset_registers$_DFF_P_}] QN]
set read_data_flop [register {registers.acknowledge_read_data[1]$_DFFE_PP_}]
set read_data_next [pin_net $read_data_flop D]

# the new register takes the scan chain place after ingress_enable, its neighbour in CTRL
set chain_before [register {registers.ingress_enable$_SDFFE_PP0P_}]
set chain_link [pin_net $chain_before QN]
set chain_after {}
foreach iterm [[$block findNet $chain_link] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_after $iterm
  }
}
if {[llength $chain_after] != 1} {
  error "ingress_enable drives [llength $chain_after] scan inputs"
}

# new cells, each with its pins and nets
set added {}
proc add_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin name} $pins {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added $inst
  return $inst
}

# write and read of CTRL bit 1 in the decode state
add_cell eco1_gate_address_low AND4x1_ASAP7_75t_L [list A $address_low_n B $address_n(3) C $address_n(4) D $address_n(5) Y eco1_address_low]
add_cell eco1_gate_address_high AND5x1_ASAP7_75t_L [list A $address_n(6) B $address_n(7) C $address_n(8) D $address_n(9) E $address_n(10) Y eco1_address_high]
add_cell eco1_gate_address_bit2 NOR2x1_ASAP7_75t_L [list A $address_n(2) B $state_n(0) Y eco1_address_bit2]
add_cell eco1_gate_ctrl_upper AND5x1_ASAP7_75t_L [list A eco1_address_low B eco1_address_high C $address_n(11) D $state_n(1) E $state_n(2) Y eco1_ctrl_upper]
add_cell eco1_gate_ctrl_decode AND2x2_ASAP7_75t_L [list A eco1_ctrl_upper B eco1_address_bit2 Y eco1_ctrl_decode]
add_cell eco1_gate_ctrl_accept NAND2x1_ASAP7_75t_L [list A eco1_ctrl_decode B $reject_n Y eco1_ctrl_accept_n]
add_cell eco1_gate_ctrl_write NOR2x1_ASAP7_75t_L [list A eco1_ctrl_accept_n B $write_n Y eco1_ctrl_write]
add_cell eco1_gate_ctrl_write_n OR2x2_ASAP7_75t_L [list A eco1_ctrl_accept_n B $write_n Y eco1_ctrl_write_n]
add_cell eco1_gate_auto_hold AOI22x1_ASAP7_75t_L [list A1 eco1_ctrl_write A2 $write_data_n B1 eco1_ctrl_write_n B2 eco1_auto_n Y eco1_auto_hold]
add_cell eco1_gate_auto_next AND2x2_ASAP7_75t_L [list A eco1_auto_hold B $reset_n Y eco1_auto_next]
set clock [pin_net $chain_before CLK]
set scan_enable [pin_net $chain_before SE]
set auto [add_cell {registers.table_auto_increment$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L \
  [list CLK $clock D eco1_auto_next SE $scan_enable SI $chain_link QN eco1_auto_n]]
[lindex $chain_after 0] disconnect
[lindex $chain_after 0] connect [$block findNet eco1_auto_n]
add_cell eco1_gate_ctrl_read NAND2x1_ASAP7_75t_L [list A eco1_ctrl_decode B $write_n Y eco1_ctrl_read_n]
add_cell eco1_gate_read_bit NOR2x1_ASAP7_75t_L [list A eco1_ctrl_read_n B eco1_auto_n Y eco1_read_bit]
add_cell eco1_gate_read_data OR2x2_ASAP7_75t_L [list A $read_data_next B eco1_read_bit Y eco1_read_data]
[$read_data_flop findITerm D] disconnect
[$read_data_flop findITerm D] connect [$block findNet eco1_read_data]

# end of a table access without an error, with auto-increment on
add_cell eco1_gate_table_high NOR2x1_ASAP7_75t_L [list A $state_n(1) B $access_n(2) Y eco1_table_high]
add_cell eco1_gate_table_low AND4x1_ASAP7_75t_L [list A $state_n(0) B $state_n(2) C $access_n(1) D $access_n(0) Y eco1_table_low]
add_cell eco1_gate_table_end NAND3x1_ASAP7_75t_L [list A eco1_table_high B eco1_table_low C $reset_n Y eco1_table_end_n]
add_cell eco1_gate_step NOR2x2_ASAP7_75t_L [list A eco1_table_end_n B eco1_auto_n Y eco1_step]
add_cell eco1_gate_step_n OR2x2_ASAP7_75t_L [list A eco1_table_end_n B eco1_auto_n Y eco1_step_n]

# index + 1 from the inverted register outputs
add_cell eco1_gate_carry2 NOR2x1_ASAP7_75t_L [list A $index_n(0) B $index_n(1) Y eco1_carry2]
add_cell eco1_gate_pair23 NOR2x1_ASAP7_75t_L [list A $index_n(2) B $index_n(3) Y eco1_pair23]
add_cell eco1_gate_pair45 NOR2x1_ASAP7_75t_L [list A $index_n(4) B $index_n(5) Y eco1_pair45]
add_cell eco1_gate_pair67 NOR2x1_ASAP7_75t_L [list A $index_n(6) B $index_n(7) Y eco1_pair67]
add_cell eco1_gate_pair89 NOR2x1_ASAP7_75t_L [list A $index_n(8) B $index_n(9) Y eco1_pair89]
add_cell eco1_gate_carry3 NOR3x1_ASAP7_75t_L [list A $index_n(0) B $index_n(1) C $index_n(2) Y eco1_carry3]
add_cell eco1_gate_carry4 NAND2x1_ASAP7_75t_L [list A eco1_carry2 B eco1_pair23 Y eco1_carry4_n]
add_cell eco1_gate_carry5 NOR2x1_ASAP7_75t_L [list A eco1_carry4_n B $index_n(4) Y eco1_carry5]
add_cell eco1_gate_carry6 NAND3x1_ASAP7_75t_L [list A eco1_carry2 B eco1_pair23 C eco1_pair45 Y eco1_carry6_n]
add_cell eco1_gate_carry7 NOR2x1_ASAP7_75t_L [list A eco1_carry6_n B $index_n(6) Y eco1_carry7]
add_cell eco1_gate_carry8 AND4x1_ASAP7_75t_L [list A eco1_carry2 B eco1_pair23 C eco1_pair45 D eco1_pair67 Y eco1_carry8]
add_cell eco1_gate_carry8_n INVx1_ASAP7_75t_L [list A eco1_carry8 Y eco1_carry8_n]
add_cell eco1_gate_carry9 NOR2x1_ASAP7_75t_L [list A eco1_carry8_n B $index_n(8) Y eco1_carry9]
add_cell eco1_gate_carry10 AND5x1_ASAP7_75t_L [list A eco1_carry2 B eco1_pair23 C eco1_pair45 D eco1_pair67 E eco1_pair89 Y eco1_carry10]
add_cell eco1_gate_sum1 XOR2x1_ASAP7_75t_L [list A $index_n(0) B $index_n(1) Y eco1_sum1]
add_cell eco1_gate_sum2 XNOR2x1_ASAP7_75t_L [list A $index_n(2) B eco1_carry2 Y eco1_sum2]
add_cell eco1_gate_sum3 XNOR2x1_ASAP7_75t_L [list A $index_n(3) B eco1_carry3 Y eco1_sum3]
add_cell eco1_gate_sum4 XOR2x1_ASAP7_75t_L [list A $index_n(4) B eco1_carry4_n Y eco1_sum4]
add_cell eco1_gate_sum5 XNOR2x1_ASAP7_75t_L [list A $index_n(5) B eco1_carry5 Y eco1_sum5]
add_cell eco1_gate_sum6 XOR2x1_ASAP7_75t_L [list A $index_n(6) B eco1_carry6_n Y eco1_sum6]
add_cell eco1_gate_sum7 XNOR2x1_ASAP7_75t_L [list A $index_n(7) B eco1_carry7 Y eco1_sum7]
add_cell eco1_gate_sum8 XOR2x1_ASAP7_75t_L [list A $index_n(8) B eco1_carry8_n Y eco1_sum8]
add_cell eco1_gate_sum9 XNOR2x1_ASAP7_75t_L [list A $index_n(9) B eco1_carry9 Y eco1_sum9]
add_cell eco1_gate_sum10 XNOR2x1_ASAP7_75t_L [list A $index_n(10) B eco1_carry10 Y eco1_sum10]

# the step takes the sum in place of the 1.0 next index
set sum [list $index_n(0) eco1_sum1 eco1_sum2 eco1_sum3 eco1_sum4 eco1_sum5 eco1_sum6 eco1_sum7 eco1_sum8 eco1_sum9 eco1_sum10]
for {set bit 0} {$bit < 11} {incr bit} {
  add_cell eco1_gate_index_next$bit AO22x1_ASAP7_75t_L [list A1 eco1_step A2 [lindex $sum $bit] B1 eco1_step_n B2 [lindex $index_next $bit] Y eco1_index_next$bit]
  [[lindex $index $bit] findITerm D] disconnect
  [[lindex $index $bit] findITerm D] connect [$block findNet eco1_index_next$bit]
}
utl::info FLW 980 "ECO 1: [llength $added] cells added"

# every 1.0 cell keeps its place. Fill gives way: the new cells start at the mean place of the
# cells that they connect to and are legalized into free sites nearby, and the rows are filled again.
# Clock, scan enable and reset nets span the block, so they are left out of the mean.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set count 0
    set x 0
    set y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          set box [$peer getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
check_placement -verbose

# repair on the new cells and the nets that they touch: every 1.0 cell and every other net is held,
# so repair can size new cells and buffer touched nets, and nothing else. Timing is repaired here on
# estimated wires, and slew and load once the nets are routed and extracted, since the estimate
# buffered twice as many nets as the extracted wires needed. Clock nets are left to the tree.
set touched_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend touched_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach flop [concat $index [list $read_data_flop]] {
  lappend touched_pins "[$flop getName]/D"
}
foreach iterm $chain_after {
  lappend touched_pins "[[$iterm getInst] getName]/SI"
}
set endpoints {}
foreach pin $touched_pins {
  if {[regexp {/(D|SI)$} $pin]} {
    lappend endpoints $pin
  }
}
set touched_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend touched_nets [$net getName]
    }
  }
}
foreach flop [concat $index [list $read_data_flop]] {
  lappend touched_nets [[[$flop findITerm D] getNet] getName]
}
set touched_nets [lsort -unique $touched_nets]
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![[$inst getMaster] isFiller]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact -sorted $touched_nets [$net getName]] < 0 && ![$net isSpecial]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
utl::info FLW 984 "ECO 1: [llength $touched_nets] nets touched, [llength $endpoints] endpoints"
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose

# the changed nets are routed globally and in detail and repaired on their extracted wires, with the
# same holds, and the rows filled again
source $::env(ECO_ROUTE_TCL)
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
utl::info FLW 983 "ECO 1: [expr {[llength [$block getInsts]] - [llength $held_cells]}] cells after repair"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# touched paths on the extracted wires, and every slew or load over its limit
report_check_types -max_slew -max_capacitance -violators -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -to [get_pins $endpoints] -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -to [get_pins $endpoints] -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -to [get_pins $endpoints]
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
