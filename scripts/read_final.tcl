set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $::env(OWN_DEF)} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
