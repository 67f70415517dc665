read_db $::env(ECO_EDIT).odb
set block [ord::get_db_block]

set touched [dict create]
set stream [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $stream]] \n] {
  dict set touched $name 1
}
close $stream

# every other net keeps its wires: they become special wiring, which the routers take as fixed, so
# that no neighbour is moved. Only the touched nets are routed here, and the splice that follows
# takes their wires alone back into the base.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 1107 "ECO 2 route: $held nets held, [dict size $touched] nets to route"

set_routing_layers -signal M2-M5 -clock M2-M5
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -no_timing -output_drc $::env(ECO_SESSION)_drc.rpt -verbose 1

set stream [open $::env(ECO_SESSION)_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
if {$violations} {
  utl::error FLW 1111 "ECO 2 route: $violations violations left"
}

set open 0
dict for {name value} $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::warn FLW 1108 "ECO 2 route: $name has no wire"
    incr open
  }
}
if {$open} {
  utl::error FLW 1109 "ECO 2 route: $open touched nets left without a wire"
}
# transitions on the touched nets' extracted wires: data within the flow's 82.8 ps, the clock leaf
# that gained the new register within 46 ps
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set over 0
foreach kind {data clock} {
  set worst 0.0
  set worst_pin ""
  dict for {name value} $touched {
    set net [$block findNet $name]
    if {([$net getSigType] eq "CLOCK") != ($kind eq "clock")} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > ($kind eq "clock" ? $::env(ECO_CLOCK_SLEW_PS) : $::env(ECO_SLEW_PS))} {
        utl::warn FLW 1116 [format "ECO 2 route: %s on %s at %.1f ps" [get_full_name $pin] $name $slew]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set limit [expr {$kind eq "clock" ? $::env(ECO_CLOCK_SLEW_PS) : $::env(ECO_SLEW_PS)}]
  utl::info FLW 1113 [format "ECO 2 route: worst %s transition %.1f ps at %s, limit %.1f ps" $kind $worst $worst_pin $limit]
  if {$worst > $limit} {
    incr over
  }
}
if {$over} {
  utl::error FLW 1114 "ECO 2 route: transitions over the limit"
}

write_def $::env(ECO_SESSION).def
