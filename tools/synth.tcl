set top $::env(TOP)
set kit $::env(KIT_DIR)
set out $::env(SYNTH_DIR)
set lef $::env(FLOW_HOME)/platforms/asap7/lef

# aged slow corner: LVT first, since the first library sets the units and the base flavour
read_liberty [lsort [glob $kit/asap7sc7p5t_*_LVT_SS_aged.lib*]]
read_liberty [lsort [glob $kit/asap7sc7p5t_*_SLVT_SS_aged.lib*]]
read_liberty $kit/asap7sc7p5t_INVBUF_RVT_SS_aged.lib.gz
read_liberty [list $kit/fakeram_256x128.lib $kit/fakeram_256x64.lib $kit/fakeregfile_128x64.lib]
read_lef [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef $lef/fakeregfile_128x64.lef]

# RVT is read only for the port driver of the constraints, and DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

# registers stay as written, with their own polarity, so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(RESETS)
set_thread_count $::env(THREADS)
read_rtl -top $top {*}$argv
link_design $top

# an instantiated clock gate whose enable is constant is swept unless it is dont_touch
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {![llength $gates]} {
  error "no clock gate found in $top"
}
set_dont_touch $gates

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -group_path_count 20 -format end > $out/endpoints.txt
report_checks -group_path_count 5 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# cell counts: logic cells leave out buffers and ties, as the sign-off figure does
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 gates 0 macros 0 slvt 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts all
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  }
}
set summary [open $out/counts.txt w]
dict for {key value} $counts {
  puts $summary [format "%-12s %s" $key $value]
}
puts $summary [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts all])}]]
close $summary
