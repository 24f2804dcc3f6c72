kind = "block"
kit = "asap7"
cells = 134000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.0

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# PORTS IN SCAN SHIFT

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT

[[goal]]
figure = "pair_cycles_at_4_lanes"
value = "bench_cycles_per_pair * bench_lanes / 4"
min = 1117.2
max = 1162.8

# EIGHT LANES
# The eight-lane derivative: twice the trial's 66,000 to 68,000 placed cells with hold growth as the cell
# ceiling, and exactly eight lanes on the bench.

[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# OUTLINE
# An upper bound on the derivative's outline: the trial's 9,440 um2 of placed cells at eight lanes and 11,597
# um2 of macros at 54% give a core of 38,957 um2, which at 1.5:1 with 1.08 um from die to core is a die of
# 39,834 um2. The outline itself is computed from the derivative's first synthesis.

[[goal]]
figure = "die_area_um2"
max = 40000.0
