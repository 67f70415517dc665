set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_SPLICED)

# the spliced wires against the rules, with every wire in place, and each net joined by metal
detailed_route -check_only -output_drc $::env(ECO_CHECK_DRC)
set stream [open $::env(ECO_CHECK_DRC)]
set violations [regexp -all {violation type} [read $stream]]
close $stream
if {$violations} {
  utl::error FLW 1112 "ECO 2: $violations violations after the splice"
}
set faults [check_wiring]
if {$faults != 0} {
  utl::error FLW 1110 "ECO 2: $faults wiring faults after the splice"
}

write_db $::env(RESULTS_DIR)/5_route.odb
