# out_z has no output delay, and out_w and reg_c do not exist
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 500 [get_ports {in_a in_b}]
set_output_delay -clock clk 500 [get_ports {out_y out_w}]
set_false_path -from [get_cells reg_c]
