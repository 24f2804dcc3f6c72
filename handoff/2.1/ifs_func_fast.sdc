# Written by make package (scripts/package.py) from build/x8/release-2.1/views/ifs_func_fast.sdc
# CORE CLOCK PERIOD
# 1,000 ps for releases 1.0 and 1.1. A speed grade gives its period in ps as IFS_CLK_PERIOD (an environment
# variable of the flow, a mode variable of sign-off); the port budgets below stay in ps whatever the period.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# MODE
# Functional mode: the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The drivers stand for the top's cells. The Liberty models are written without them, so that the
# top does not count its own drivers twice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# STREAM
# Port delays on clk count from its mean arrival at the registers (163.895 ps at fast). Inputs add it
# to their budget, outputs take it off.
set_input_delay -clock clk -max 613.895 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay -clock clk -min 163.895 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_output_delay -clock clk -max 286.105 [get_ports s_axis_tready]
set_output_delay -clock clk -min -163.895 [get_ports s_axis_tready]

# DESCRIPTORS
set_input_delay -clock clk -max 663.895 [get_ports {desc_valid desc_data[*]}]
set_input_delay -clock clk -min 163.895 [get_ports {desc_valid desc_data[*]}]
set_output_delay -clock clk -max 336.105 [get_ports desc_ready]
set_output_delay -clock clk -min -163.895 [get_ports desc_ready]

# RESULTS
set_input_delay -clock clk -max 713.895 [get_ports res_ready]
set_input_delay -clock clk -min 163.895 [get_ports res_ready]
set_output_delay -clock clk -max 386.105 [get_ports {res_valid res_data[*]}]
set_output_delay -clock clk -min -163.895 [get_ports {res_valid res_data[*]}]

# RING
# Port delays on ring_clk count from its mean arrival at the registers (33.327 ps at fast). Inputs add it
# to their budget, outputs take it off.
set_input_delay -clock ring_clk -max 4033.327 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay -clock ring_clk -min 33.327 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay -clock ring_clk -max 3966.673 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay -clock ring_clk -min -33.327 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# RESETS
# Each reset is timed as an input of its own clock, because the top drives it from a reset synchronizer
# clocked by that clock. The budgets are those of other inputs of the same clock: rst_n 500 ps, ring_rst_n 4000 ps.
set_input_delay -clock clk -max 663.895 [get_ports rst_n]
set_input_delay -clock clk -min 163.895 [get_ports rst_n]
set_input_delay -clock ring_clk -max 4033.327 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 33.327 [get_ports ring_rst_n]

# CROSSINGS
# The core and ring clocks are unrelated: bound each crossing to 1 ns and leave hold to the synchronizers.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# SCAN
# The scan inputs stay low in functional mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The last flop of each chain also drives its scan output, which carries nothing in this mode: bound that path
# to 1 ns instead of giving it a port budget.
set_max_delay 1000 -to [get_ports {scan_out[*]}]
