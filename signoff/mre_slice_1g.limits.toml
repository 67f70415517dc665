# mre_slice_1g: limits of the specification for the 1 GHz speed grade of mre_slice
# (the function of release 1.1, the core clock at 1.000 ns, the same ports, outline and budgets)

kind = "block"
kit = "asap7"

# twice the planned 48,000 cells, as a ceiling
cells = 96000

# setup on the aged slow library, hold at the slow and fast corners
[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 50

[timing]
max_slew_ns = 0.090

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ports, functional mode
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "crd_*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the macro powers of the specification at 900 MHz, scaled to 1 GHz and rounded up
[power]
macro_mw.fakeram_256x128 = 4.45
macro_mw.fakeram_256x64 = 2.78
macro_mw.fakeregfile_128x64 = 2.23

# egress with every link in credit, and ingress at fanout one: two copies every four cycles at 1 GHz
[[goal]]
figure = "bench_egress_gbps"
min = 512.0

[[goal]]
figure = "bench_ingress_gbps"
min = 512.0

# a lone cell's first beat, ingress to egress
[[goal]]
figure = "bench_lone_cell_latency_cycles"
max = 20

# the outline of the 900 MHz grade, so that either grade takes the same slot in the parent
[[goal]]
figure = "die_area_um2"
min = 43635
max = 43636
