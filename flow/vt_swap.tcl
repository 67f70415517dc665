source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_swap_start.odb 5_swap_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# the routed design carries only the flavours that the flow placed
if {[$db findMaster BUFx4_ASAP7_75t_R] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

# the plan's swaps, each from the master that the start holds
set changed 0
set stream [open $::env(SWAP_PLAN)]
foreach line [split [read $stream] \n] {
  # names hold backslashes, which a list would read as escapes
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name before after]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 995 "swap plan names $name, which the start does not hold"
  }
  if {[[$inst getMaster] getName] ne $before} {
    utl::error FLW 996 "swap plan has $name as $before, the start as [[$inst getMaster] getName]"
  }
  set master [$db findMaster $after]
  if {$master eq "NULL"} {
    utl::error FLW 997 "no layout view of $after"
  }
  $inst swapMaster $master
  incr changed
}
close $stream
utl::info FLW 994 "flavour swaps: $changed cells changed master"
if {$changed == 0 || $changed > $::env(SWAP_CEILING)} {
  utl::error FLW 998 "flavour swaps: $changed cells changed, against a ceiling of $::env(SWAP_CEILING)"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
