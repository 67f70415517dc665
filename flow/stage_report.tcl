# figures of the stage, each corner on its own
foreach scene [sta::scenes] {
  set name [$scene name]
  puts "stage figures, corner $name"
  report_checks -path_delay max -scenes $name -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $name -format end -group_path_count 3 -digits 1
  report_clock_skew -setup -scenes $name -digits 1
  report_clock_skew -hold -scenes $name -digits 1
  report_clock_latency -scenes $name -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -max_count 3 -digits 1
report_check_types -max_slew -violators -digits 1
report_design_area
source [file join [file dirname [info script]] clock_report.tcl]
