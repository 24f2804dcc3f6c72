kind = "block"
kit = "asap7"

[limits]
# The top's grid and the block's drop add, so each level takes half of the 2% per rail.
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# POWER
# The block's power, with its memories at 4 mW for each 256x128 macro and 2 mW for the curve table, is that of
# its own run.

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
# The top's bench runs the eight-lane block through the register stages of its neighbours.

[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# SINGLE-FILTER SEARCH
# The stream sets the rate of short single-filter blocks at eight lanes, so a register stage that loses beats
# shows here first.

[[goal]]
figure = "pair_cycles_single_filter"
value = "bench_cycles_per_pair_single * bench_lanes / 4"
min = 1117.2
max = 1162.8
