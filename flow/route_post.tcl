set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]
source [file join [file dirname [info script]] stage_report.tcl]
