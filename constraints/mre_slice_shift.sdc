# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# apb crossing
# apb to core: request and held address and data, bounded to one core period so the data settles before the synchronized request
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# core to apb: acknowledge and held read data, bounded to one core period like the request side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# apb to core: the clocks are asynchronous, so a hold check between their edges has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# core to apb: asynchronous as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# mode
# shift mode: scan_en is held high, so every flip-flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# design rules
set_max_transition 90 [current_design]
set_max_transition 50 -clock_path [get_clocks {clk apb_pclk}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so their delays and their setup and hold carry 10% instead of 5%
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]

# ingress
set ingress_inputs [get_ports {ing0_valid ing0_sop ing0_data* ing1_valid ing1_sop ing1_data*}]
set_input_delay {*}$core_edge -max 4000 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 4000 [get_ports {ing0_ready ing1_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {ing0_ready ing1_ready}]

# egress
set_output_delay {*}$core_edge -max 4000 [get_ports egr*]
set_output_delay {*}$core_edge -min 0 [get_ports egr*]

# credits
set_input_delay {*}$core_edge -max 4000 [get_ports crd_return*]
set_input_delay {*}$core_edge -min 0 [get_ports crd_return*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# resets
set_input_delay {*}$core_edge -max 4000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$apb_edge -max 4000 [get_ports apb_presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports apb_presetn]

# scan; chain 0 holds the apb registers
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[0]}]
