kind = "block"
kit = "asap7"

# synthesized cells may reach 1.5 times this, twice the 50,000-cell estimate
cells = 66667

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for ir analysis: 4 mW and 1.5 mW at 850 MHz, scaled to 1.0 GHz
[power]
macro_mw.fakeram7_64x256 = 4.71
macro_mw.fakeram_256x64 = 1.77

# functional clocks: the 1.0 GHz speed grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# torus links, the same budgets in picoseconds as the 850 MHz grade
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# local port
[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# lowest share of cycles with a flit, over the seven outputs, full-rate permutation workload
[[goal]]
figure = "bench_output_busy_min_pct"
min = 95.0

# uncontended header flit, worst of every input and output port pair
[[goal]]
figure = "bench_header_latency_cycles"
max = 10

# frozen outline, the 354 um by 177 um bounding box of the L, from 46% utilization of the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 62658
