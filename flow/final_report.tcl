source [file join [file dirname [info script]] stage_report.tcl]

# static drop with the macro powers of the specification
# the parent feeds the block over its M9 pins, so every node of the M9 straps is a source. The
# stock report above feeds each net from one bump of a 140 um array, which no parent gives.
set macro_power {fakeram_256x128 4.0e-3 fakeram_256x64 2.5e-3 fakeregfile_128x64 2.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    foreach corner $::env(CORNERS) {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
    }
  }
}
foreach corner $::env(CORNERS) {
  report_power -corner $corner
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner $corner -source_type FULL \
      -voltage_file $::env(REPORTS_DIR)/drop_${net}_$corner.csv
  }
}
