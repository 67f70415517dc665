foreach net {VDD VSS} {
  set report $::env(REPORTS_DIR)/grid_$net.rpt
  file delete $report
  check_power_grid -net $net -floorplanning -error_file $report
  if {[file exists $report]} {
    utl::error FLW 951 "$net has supply shapes that do not reach its pins, see $report"
  }
}
