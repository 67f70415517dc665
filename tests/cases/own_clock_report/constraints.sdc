# clocks with a source latency that puts every sink past the insertion limit
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_latency -source 400 [get_clocks {clk apb_pclk}]
set_case_analysis 0 [get_ports scan_en]
