set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]

# extra channel straps back to their channels, with the vias and pads along them
# a strap can serve a channel of the cell buffer row and one of the south band at once, so each
# strap keeps the union of its channels' heights.
set spans [dict create]
foreach strap $::channel_straps {
  lassign $strap left right bottom top
  set columns [list [expr {round(([format %.2f $left] - 0.1) * $dbu)}] [expr {round(([format %.2f $right] + 0.1) * $dbu)}]]
  dict lappend spans $columns [list [expr {round($bottom * $dbu)}] [expr {round($top * $dbu)}]]
}
set removed 0
dict for {columns kept} $spans {
  lassign $columns left right
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $left || [$box xMax] > $right} {
          continue
        }
        if {![$box isVia] && [$box getTechLayer] eq $m5} {
          foreach span $kept {
            lassign $span bottom top
            set low [expr {max([$box yMin], $bottom)}]
            set high [expr {min([$box yMax], $top)}]
            if {$high > $low} {
              odb::dbSBox_create $swire $m5 [$box xMin] $low [$box xMax] $high STRIPE
            }
          }
          odb::dbSBox_destroy $box
          continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach span $kept {
          lassign $span bottom top
          if {$middle >= $bottom && $middle <= $top} {
            set inside 1
          }
        }
        if {!$inside} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
utl::info FLW 954 "[dict size $spans] channel straps cut back to their channels, $removed vias and pads removed"

source [file join [file dirname [info script]] pdn_check.tcl]
