# clock nets above the leaf buffers keep to M6 and M7 in the global and the detailed router.
# A net that clocks a register, macro or clock gate is a leaf and keeps the signal layers.
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend trunk [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk]
utl::info FLW 975 "[llength $trunk] clock trunk nets held to M6 and M7"
