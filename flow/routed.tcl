# slew repair on extracted wires
# drivers of long wires that read near the slew limit take the SLVT twin of their cell, which has
# the same footprint and pins, so that the routes stay as they are
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set block [ord::get_db_block]
set db [ord::get_db]
# 92% of the 90 ps limit on data slew
set threshold 83.0
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_L [$master getName]] || [$master isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {$pin ne "NULL"} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst > $threshold} {
      set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        lappend swapped [format "%s %.1f ps" [$inst getName] $worst]
      }
    }
  }
}
utl::info FLW 971 "[llength $swapped] drivers moved to SLVT: $swapped"
source $::env(ROUTED_REPAIR_TCL)

