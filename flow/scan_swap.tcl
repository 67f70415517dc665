set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no scan_en net to tie the scan enables to"
}

# the read registers of the cell buffer drive the read bus 40 to 70 um to the egress multiplexers.
# As SDFHx1 each took one or two slew buffers beside it, inside its crowded guide; SDFHx3 has the
# same clock pin load.
proc read_register {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]
        && [string match rd_out* [[$iterm getMTerm] getName]]
        && [string match fakeram_256x128 [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# registers named in SCAN_STRONG take SDFHx3 as well: a later change in metal taps their outputs, which
# as SDFHx1 already stand near the transition limit

# the scan twin of DFFHQNxN is SDFHxN, which has the same QN output, so the netlist keeps its
# polarity. The two masters differ in pin count, so each flop is made anew under its old name.
# flops without a twin are left and reported, and the floorplan check counts them.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    if {[read_register $inst]} {
      set drive 3
    }
    foreach pattern [expr {[info exists ::env(SCAN_STRONG)] ? $::env(SCAN_STRONG) : ""}] {
      if {[string match $pattern [$inst getName]]} {
        set drive 3
      }
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$twin eq "NULL"} {
      utl::error FLW 922 "[$inst getName]: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![string match SDF* $name] && ![string match ICG* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
utl::info FLW 923 "$swapped flops swapped to scan flops"
foreach item $left {
  utl::warn FLW 924 "no scan twin: $item"
}
