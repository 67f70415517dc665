set platform $::env(PLATFORM_DIR)
read_db $::env(ECO_START)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(ECO_REPORT) w]

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the base"
  }
  return $inst
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
    if {$layer in {M6 M7 M8 M9}} {
      return 1
    }
  }
  return 0
}

# copies of a register output behind buffers carry its value, and behind inverters its complement; a
# tap takes the copy with a load nearest to the gate, kept on M2 to M5, so that it stays short and its
# net can be routed again without touching the upper layers. Copies under 60 ps of transition come
# first, and an inverted copy, where no other will do, gets a spare inverter beside it.
proc copies {net} {
  set found [list [list $net 0]]
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set next {}
    foreach item $pending {
      lassign $item current inverted
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set copy [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
            lappend found $copy
            lappend next $copy
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

proc nearest_copy {net point} {
  foreach {wanted room} {0 60.0 1 60.0 0 inf 1 inf} {
    set best ""
    set best_distance inf
    foreach item [copies $net] {
      lassign $item copy inverted
      if {$inverted != $wanted || [upper_layers $copy] || [$copy getSigType] eq "CLOCK"
          || ([dict exists $::base_slew [$copy getName]] && [dict get $::base_slew [$copy getName]] > $room)} {
        continue
      }
      foreach iterm [$copy getITerms] {
        set span [distance [centre $iterm] $point]
        if {$span < $best_distance} {
          set best_distance $span
          set best $item
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "[$net getName] has no copy on M2 to M5"
}

# base nets that the change reads, by the registers that drive them
set sources [dict create]
foreach kind {first second} range {{2 8} {2 7}} {
  lassign $range low high
  for {set bit $low} {$bit <= $high} {incr bit} {
    dict set sources ${kind}_n$bit "registers.event_${kind}\[$bit\]\$_SDFF_PP0_"
  }
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set sources address_n$bit "registers.address\[$bit\]\$_DFFE_PP_"
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set sources state_n$bit "registers.state\[$bit\]\$_SDFFE_PP0P_"
}
dict set sources reject_n {registers.reject$_DFFE_PP_}
dict set sources write_n {registers.write$_DFFE_PP_}
dict set sources write_data_n17 {registers.write_data[17]$_DFFE_PP_}
dict set sources reset_n {reset_registers$_DFF_P_}

set error_flop [register {registers.acknowledge_error$_DFFE_PP_}]
set read_flop [register {registers.acknowledge_read_data[17]$_DFFE_PP_}]

# the base nets behind each input, and the places of the pins they stand for
set places [dict create]
dict for {name register} $sources {
  set flop [register $register]
  dict set places $name [inst_centre $flop]
  dict set base_nets $name [[$flop findITerm QN] getNet]
}
dict set base_nets read_old [[$read_flop findITerm D] getNet]
dict set base_nets error_old [[$error_flop findITerm D] getNet]
dict set places read_old [inst_centre $read_flop]
dict set places error_old [inst_centre $error_flop]
dict set places read_new [inst_centre $read_flop]
dict set places error_new [inst_centre $error_flop]

# register outputs that a first gate takes together are chosen by place: each NAND joins the
# register farthest from the others with its nearest neighbours, so that the gate sits beside them and
# the taps stay short on outputs that start paths of the base
proc clusters {names} {
  set left $names
  set groups {}
  while {[llength $left]} {
    set size [expr {[llength $left] % 3 == 1 && [llength $left] > 3 ? 2 : min(3, [llength $left])}]
    set x 0.0
    set y 0.0
    foreach name $left {
      set x [expr {$x + [lindex [dict get $::places $name] 0]}]
      set y [expr {$y + [lindex [dict get $::places $name] 1]}]
    }
    set middle [list [expr {$x / [llength $left]}] [expr {$y / [llength $left]}]]
    set far [lindex [lsort -real -decreasing -index 1 [lmap name $left {list $name [distance [dict get $::places $name] $middle]}]] 0 0]
    set nearest [lsort -real -index 1 [lmap name $left {list $name [distance [dict get $::places $name] [dict get $::places $far]]}]]
    set group [lmap entry [lrange $nearest 0 [expr {$size - 1}]] {lindex $entry 0}]
    lappend groups $group
    set left [lmap name $left {expr {$name in $group ? [continue] : $name}}]
  }
  return $groups
}

# the gates: name, function, inputs, output. Inputs name a base register's inverted output, another
# gate's output, or the old D net of the two answer registers.
# STATUS reads 0 in bit 17 and a write to it ends with an error in the base, so the read bit and the
# accepted write change the old D values from 0 to 1 and from 1 to 0: one XOR each, a single stage
# after the answer registers' own logic.
set gates {}
proc gate {name function inputs} {
  lappend ::gates $name $function $inputs $name
}

proc clusters_of_names {names size} {
  set groups {}
  set left $names
  while {[llength $left]} {
    set take [expr {[llength $left] % $size == 1 && [llength $left] > $size ? $size - 1 : min($size, [llength $left])}]
    lappend groups [lrange $left 0 [expr {$take - 1}]]
    set left [lrange $left $take end]
  }
  return $groups
}

# any drop counter step: a NAND of the inverted event registers, in clusters, then a NOR and a NAND
set events {}
foreach kind {first second} high {8 7} {
  for {set bit 2} {$bit <= $high} {incr bit} {
    lappend events ${kind}_n$bit
  }
}
set index 0
set any {}
foreach group [clusters $events] {
  gate any_$index nand[llength $group] $group
  lappend any any_$index
  incr index
}
set none {}
foreach group [clusters_of_names $any 3] {
  gate none_[llength $none] nor[llength $group] $group
  lappend none none_[llength $none]
}
gate step nand[llength $none] $none

# the decode state beside the state registers, then STATUS among the address registers
gate state_high nand2 {state_n1 state_n2}
gate decode nor2 {state_high state_n0}
set ones {}
foreach bit {0 1 4 5 6 7 8 9 10 11} {
  lappend ones address_n$bit
}
set index 0
set miss {address_n2 address_n3}
foreach group [clusters $ones] {
  gate miss_$index nand[llength $group] $group
  lappend miss miss_$index
  incr index
}
set hits {}
foreach group [clusters_of_names $miss 3] {
  gate hit_[llength $hits] nor[llength $group] $group
  lappend hits hit_[llength $hits]
}
gate status_n nand[expr {[llength $hits] + 1}] [concat $hits decode]

# DROP_SEEN: a step sets it, an accepted write with bit 17 at 1 clears it, and a core reset clears it
gate reject inv {reject_n}
gate accept nor3 {status_n write_n reject}
gate bit17 inv {write_data_n17}
gate clear_n nand2 {accept bit17}
gate seen inv {seen_n}
gate seen_again inv {seen}
gate keep_n aoi21 {seen clear_n step}
gate reset inv {reset_n}
gate next nor2 {keep_n reset}

# the read of bit 17 and the write without an error
gate write inv {write_n}
gate read_bit nor3 {status_n write seen_again}
gate read_new xor2 {read_old read_bit}
gate error_new xor2 {error_old accept}

# transitions of the source nets before the change, which bound what a tap may add
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}
set base_slew [dict create]
dict for {name net} $base_nets {
  foreach item [copies $net] {
    dict set base_slew [[lindex $item 0] getName] [net_slew [lindex $item 0]]
  }
}

# free spares by kind, and the kinds that can stand in for a function with the spare input tied
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind] || $group in $::env(ECO_AVOID)} {
    continue
  }
  set kind [string map {inv0 inv inv1 inv buf0 buf buf1 buf} $kind]
  set tie [$block findNet spare_${group}_tie]
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set used 1
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "tielo"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind [list $inst $group [inst_centre $inst]]
  }
}
set stand_ins {
  nand2 {nand2 nand3 aoi}
  nand3 {nand3}
  nor2  {nor2 nor3 oai}
  nor3  {nor3}
  aoi21 {aoi}
  inv   {inv nand2 nor2}
  xor2  {xor}
}
# pins of each spare kind by input order, and how an input left over is held
set pin_order {
  nand2 {A B} nand3 {A B C} nor2 {A B} nor3 {A B C} aoi {A1 A2 B} oai {A1 A2 B} inv {A} xor {A B}
}

proc take_spare {function point} {
  set best ""
  set best_cost inf
  foreach kind [dict get $::stand_ins $function] {
    if {![dict exists $::free $kind]} {
      continue
    }
    foreach entry [dict get $::free $kind] {
      # a spare of another kind must be clearly nearer to be taken
      set cost [expr {[distance [lindex $entry 2] $point] + ($kind eq [string map {21 "" xor2 xor} $function] ? 0.0 : 8.0)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $kind $entry]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare for a $function"
  }
  lassign $best kind entry
  set list [dict get $::free $kind]
  dict set ::free $kind [lsearch -all -inline -not -exact $list $entry]
  return $best
}

# tie high of a group, made from its own tie-high cell once it is needed
proc tie_high {group} {
  set name spare_${group}_high
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    set cell [$::block findInst spare_${group}_tiehi]
    $cell setDoNotTouch 0
    [$cell findITerm H] connect $net
    lappend ::used_spares $cell
  }
  return $net
}

# the new register: the free spare flip-flop nearest the register block's answer registers
set point [inst_centre $error_flop]
set best_distance inf
foreach entry [dict get $free ff] {
  set span [distance [lindex $entry 2] $point]
  if {$span < $best_distance} {
    set best_distance $span
    set flop_entry $entry
  }
}
lassign $flop_entry flop flop_group flop_place
$flop setDoNotTouch 0
dict set places seen_n $flop_place
dict set touched spare_${flop_group}_tie 1
lappend used_spares $flop

# gates in order: each is placed at the mean of the pins that it reads and the gates already
# mapped that it reads, and an output that feeds an answer register also draws it there
set mapped [dict create]
set net_of [dict create]
set touched [dict create]
set used_spares {}
foreach {name function inputs output} $gates {
  set points {}
  foreach input $inputs {
    if {[dict exists $places $input]} {
      lappend points [dict get $places $input]
    }
  }
  if {[dict exists $places $output]} {
    lappend points [dict get $places $output]
  }
  if {![llength $points]} {
    error "gate $name has no placed input"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  # the XOR into an answer register sits at that register, since it lengthens the register's own path
  if {$output in {read_new error_new}} {
    set target [dict get $places $output]
  }
  lassign [take_spare $function $target] kind entry
  lassign $entry inst group place
  $inst setDoNotTouch 0
  dict set mapped $name [list $inst $kind $group $place [distance $place $target]]
  dict set places $output $place
  lappend used_spares $inst
  dict set touched spare_${group}_tie 1
}

# nets of the inputs, each tap on the copy nearest its gate
# a tap goes through a spare buffer beside the register that drives it, or an XOR with its other input
# low, when it lies more than 8 um from every pin of its net, when its pin and wire would take the net
# over 65 ps at 13 ps per fF, or when two gates read it, so that the register sees one pin and a short
# wire. Each register gets one such buffer, which all its gates share.
set tap_reach 8.0
set tap_slew 65.0
set buffer_reach 6.0
set uses [dict create]
foreach {name function inputs output} $gates {
  foreach input $inputs {
    dict incr uses $input
  }
}
set tap_buffers [dict create]

proc tap_buffer {name tap} {
  if {[dict exists $::tap_buffers $name]} {
    return [dict get $::tap_buffers $name]
  }
  set source ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [centre $iterm]
    }
  }
  set best ""
  set best_distance inf
  foreach kind {buf xor} {
    if {![dict exists $::free $kind]} {
      continue
    }
    foreach entry [dict get $::free $kind] {
      set span [distance [lindex $entry 2] $source]
      if {$span < $best_distance} {
        set best_distance $span
        set best [list $kind $entry]
      }
    }
  }
  if {$best eq "" || $best_distance > $::buffer_reach} {
    puts $::report [format "no spare buffer within %.1f um of the register of %s: tapped directly" $::buffer_reach $name]
    return $tap
  }
  lassign $best kind entry
  lassign $entry inst group place
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $entry]
  $inst setDoNotTouch 0
  lappend ::used_spares $inst
  dict set ::touched spare_${group}_tie 1
  set net [odb::dbNet_create $::block eco2_tap_$name]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $tap
  [$inst findITerm Y] connect $net
  dict set ::touched eco2_tap_$name 1
  set estimate [expr {[dict get $::base_slew [$tap getName]] + 13.0 * (0.6 + 0.2 * $best_distance)}]
  puts $::report [format "buffer %-13s on %-16s %-4s %5.1f um from its register, %.1f ps estimated on %s" $name \
    [$inst getName] $kind $best_distance $estimate [$tap getName]]
  if {$estimate > $::tap_slew + 5.0} {
    puts $::report "warning: the tap of $name on [$tap getName] may exceed the transition limit"
  }
  dict set ::tap_buffers $name $net
  return $net
}

proc tap_inverter {name tap} {
  if {[dict exists $::tap_buffers $name]} {
    return [dict get $::tap_buffers $name]
  }
  set source ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [centre $iterm]
    }
  }
  set best ""
  set best_distance inf
  foreach entry [expr {[dict exists $::free inv] ? [dict get $::free inv] : {}}] {
    set span [distance [lindex $entry 2] $source]
    if {$span < $best_distance} {
      set best_distance $span
      set best $entry
    }
  }
  if {$best eq ""} {
    error "no free spare inverter for the tap of $name"
  }
  lassign $best inst group place
  dict set ::free inv [lsearch -all -inline -not -exact [dict get $::free inv] $best]
  $inst setDoNotTouch 0
  lappend ::used_spares $inst
  dict set ::touched spare_${group}_tie 1
  set net [odb::dbNet_create $::block eco2_tap_$name]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $tap
  [$inst findITerm Y] connect $net
  dict set ::touched eco2_tap_$name 1
  puts $::report [format "inverter %-11s on %-16s %5.1f um from the driver of %s, its inverted copy" $name \
    [$inst getName] $best_distance [$tap getName]]
  dict set ::tap_buffers $name $net
  return $net
}

proc input_net {name gate_place} {
  if {[dict exists $::base_nets $name]} {
    set net [dict get $::base_nets $name]
    if {[string match *_old $name]} {
      return $net
    }
    lassign [nearest_copy $net $gate_place] tap inverted
    dict set ::touched [$tap getName] 1
    if {$inverted} {
      return [tap_inverter $name $tap]
    }
    set driver ""
    set nearest inf
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
      set nearest [expr {min($nearest, [distance [centre $iterm] $gate_place])}]
    }
    puts $::report [format "tap %-16s on %-40s driven by %-22s %3d pins, %5.1f ps, %5.1f um from the gate" $name \
      [$tap getName] $driver [llength [$tap getITerms]] [dict get $::base_slew [$tap getName]] $nearest]
    # a tap adds its pin and wire to the net, at about 13 ps of transition per fF on a weak driver
    set added [expr {13.0 * (0.6 + 0.2 * $nearest)}]
    set before [dict get $::base_slew [$tap getName]]
    if {$nearest > $::tap_reach || $before + $added > $::tap_slew || [dict get $::uses $name] > 1} {
      return [tap_buffer $name $tap]
    }
    return $tap
  }
  set net [$::block findNet eco2_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco2_$name]
  }
  dict set ::touched eco2_$name 1
  return $net
}

foreach {name function inputs output} $gates {
  lassign [dict get $mapped $name] inst kind group place span
  set pins [dict get $pin_order $kind]
  if {$function eq "inv" && $kind in {nand2 nor2}} {
    set inputs [list [lindex $inputs 0] [lindex $inputs 0]]
  }
  set index 0
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$index < [llength $inputs]} {
      $iterm disconnect
      $iterm connect [input_net [lindex $inputs $index] $place]
    } elseif {$kind in {nand3 oai}} {
      # a NAND3 as a NAND2 holds its third input high, an OAI21 as a NOR2 its B input high
      $iterm disconnect
      $iterm connect [tie_high $group]
      dict set touched spare_${group}_high 1
    }
    incr index
  }
  set out [input_net $output $place]
  [$inst findITerm Y] connect $out
  puts $report [format "gate %-10s %-6s on %-16s %-6s %6.1f um from its place" $name $function [$inst getName] $kind $span]
}

# the answer registers take the new values
foreach {answer net} [list $read_flop eco2_read_new $error_flop eco2_error_new] {
  [$answer findITerm D] disconnect
  [$answer findITerm D] connect [$block findNet $net]
}
dict set touched [[dict get $base_nets read_old] getName] 1
dict set touched [[dict get $base_nets error_old] getName] 1

# the new register's clock: a leaf of the register block's gated clock near it, with room under 40 ps
# of transition at its sinks, so that one more sink keeps it under 46 ps
proc gate_behind {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match registers.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [gate_behind $net] eq "registers_gate.icg"} {
    dict set leaves [$net getName] $net
  }
}
set clock_leaf ""
set best_distance inf
dict for {name net} $leaves {
  set worst 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      incr sinks
    }
  }
  foreach iterm [$net getITerms] {
    set span [distance [centre $iterm] $flop_place]
    if {$worst < 40.0 && $span < $best_distance} {
      set best_distance $span
      set clock_leaf $net
      set leaf_slew $worst
      set leaf_sinks $sinks
    }
  }
}
if {$clock_leaf eq ""} {
  error "no leaf of registers_gate has room for a sink"
}
puts $report [format "clock leaf %s: %d sinks, %.1f ps at the start, %.1f um from the register" \
  [$clock_leaf getName] $leaf_sinks $leaf_slew $best_distance]

# the scan chain: between two neighbouring flip-flops of a shorter clk chain, nearest the register.
# Chains may hold repeaters, which count for neither length nor a place to join.
proc chain_next {net} {
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set further {}
    foreach item $pending {
      lassign $item current inverted
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "SI" && !$inverted} {
          return $load
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend further [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
          }
        }
      }
    }
    set pending $further
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set links {}
  set load [chain_next [$bterm getNet]]
  while {$load ne ""} {
    set inst [$load getInst]
    lappend links $inst
    set load [chain_next [[$inst findITerm QN] getNet]]
  }
  if {![llength $links]} {
    error "no scan flip-flop behind [$bterm getName]"
  }
  lappend chains [list [$bterm getName] $links [clock_port [lindex $links 0]]]
}
set lengths {}
foreach chain $chains {
  lassign $chain port links domain
  if {$domain eq "clk"} {
    lappend lengths [llength $links]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report "clk chains: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
foreach chain $chains {
  lassign $chain port links domain
  puts $report "chain $port: [llength $links] flip-flops on [expr {$domain eq "" ? "no clock port" : $domain}]"
}
set link_before ""
set best_distance inf
foreach chain $chains {
  lassign $chain port links domain
  if {[llength $links] != $shortest || $domain ne "clk"} {
    continue
  }
  foreach inst [lrange $links 0 end-1] {
    set after ""
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
        set after $load
      }
    }
    if {$after eq ""} {
      continue
    }
    set span [expr {max([distance [inst_centre $inst] $flop_place], [distance [centre $after] $flop_place])}]
    if {$span < $best_distance} {
      set best_distance $span
      set link_before $inst
      set link_after $after
      set link_port $port
    }
  }
}
if {$link_before eq ""} {
  error "no clk scan chain of the shortest length"
}

# the register joins the leaf, the chain and the scan enable of its neighbour
set chain_net [[$link_before findITerm QN] getNet]
set scan_enable [[[$link_after getInst] findITerm SE] getNet]
foreach {pin net} [list CLK $clock_leaf D [input_net next $flop_place] SE $scan_enable SI $chain_net] {
  [$flop findITerm $pin] disconnect
  [$flop findITerm $pin] connect $net
}
set seen_net [input_net seen_n $flop_place]
[$flop findITerm QN] connect $seen_net
$link_after disconnect
$link_after connect $seen_net
foreach net [list $clock_leaf $scan_enable $chain_net] {
  dict set touched [$net getName] 1
}
puts $report [format "register %s on chain %s between %s and %s, %.1f um from the farther" [$flop getName] $link_port \
  [$link_before getName] [[$link_after getInst] getName] $best_distance]

# a new net whose loads lie far from its spare driver gets a spare buffer within 10 um of that driver,
# the one nearest its loads, since the X1 spares drive 15 um of wire past the transition limit at
# SS_aged. Only the BUFx2 spares drive harder than the gates themselves.
set long_reach 10.0
foreach name [lsort [dict keys $touched]] {
  if {![string match eco2_* $name] || [string match eco2_tap_* $name]} {
    continue
  }
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set span 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set span [expr {max($span, [distance [centre $iterm] [centre $driver]])}]
    }
  }
  if {$span <= $long_reach} {
    continue
  }
  set best ""
  set best_reach inf
  foreach entry [expr {[dict exists $free buf] ? [dict get $free buf] : {}}] {
    set gap [distance [lindex $entry 2] [centre $driver]]
    if {$gap > $long_reach} {
      continue
    }
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set reach [expr {max($reach, [distance [centre $iterm] [lindex $entry 2]])}]
      }
    }
    if {$reach < $best_reach} {
      set best_reach $reach
      set best_distance $gap
      set best [list buf $entry]
    }
  }
  if {$best eq ""} {
    puts $report [format "no spare buffer within %.1f um of the driver of %s, loads up to %.1f um away" $long_reach \
      $name $span]
    continue
  }
  lassign $best kind entry
  lassign $entry repeater group place
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $entry]
  $repeater setDoNotTouch 0
  lappend used_spares $repeater
  dict set touched spare_${group}_tie 1
  # loads beside the driver, the scan chain's next flip-flop among them, stay on its own net
  set far [odb::dbNet_create $block ${name}_far]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance [centre $iterm] [centre $driver]] > 5.0 && [[$iterm getMTerm] getName] ne "SI"} {
      $iterm disconnect
      $iterm connect $far
    }
  }
  [$repeater findITerm A] disconnect
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far
  dict set touched ${name}_far 1
  puts $report [format "buffer %-13s on %-16s %-4s %5.1f um from its driver, loads up to %.1f um away" \
    [string range $name 5 end] [$repeater getName] $kind $best_distance $span]
}

# the registers whose outputs the change taps, and the pins at which its paths end, for the record of
# slack before and after
set stream [open $::env(ECO_PATHS) w]
dict for {name register} $sources {
  puts $stream "start $register"
}
foreach pin [list "[$flop getName]/D" "[$flop getName]/SI" "[[$link_after getInst] getName]/SI" \
  "[$read_flop getName]/D" "[$error_flop getName]/D"] {
  puts $stream "end $pin"
}
close $stream

# the touched nets lose their wires, to be routed again; the list names each once
set stream [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $name
}
close $stream
puts $report "spares used: [llength $used_spares], nets touched: [dict size $touched]"
close $report
utl::info FLW 1106 "ECO 2: [llength $used_spares] spares used, [dict size $touched] nets touched"

write_db $::env(ECO_EDIT).odb
write_def $::env(ECO_EDIT).def
