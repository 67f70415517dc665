set top $::env(VIEWS_TOP)
set lef $::env(VIEWS_LEF)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
write_abstract_lef $lef

# read the abstract back as a cell beside the routed block, and hold its pins to the block's ports
read_lef -library $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL lef: no cell $top in $lef"
  exit 1
}

set faults 0
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  puts "FAIL lef: size [$master getWidth] by [$master getHeight] against the die's [$die dx] by [$die dy]"
  incr faults
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "FAIL lef: no pin $name"
    incr faults
  } elseif {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    puts "FAIL lef: pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
    incr faults
  } elseif {![llength [$mterm getMPins]]} {
    puts "FAIL lef: pin $name has no shape"
    incr faults
  }
}

set ports [llength [$block getBTerms]]
set pins [llength [$master getMTerms]]
if {$pins != $ports} {
  puts "FAIL lef: $pins pins for $ports ports"
  incr faults
}
if {$faults} {
  exit 1
}
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "PASS lef: $pins pins, one for each port, on a cell of [expr {[$die dx] / $units}] by [expr {[$die dy] / $units}] um"
