# Written by make package (scripts/package.py) from build/x8/release-2.1/views/ifs_shift_slow.sdc
# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Scan shift: the scan enable is held high, so every flop loads from its SI pin.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# The drivers stand for the top's cells. The Liberty models are written without them, so that the
# top does not count its own drivers twice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# FUNCTIONAL PORTS
# The functional inputs are held during shift.
set_case_analysis 0 [get_ports {desc_valid desc_data[*] s_axis_tvalid s_axis_tdata[*] s_axis_tlast res_ready}]
set_case_analysis 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
# Nothing reads the functional outputs during shift: bound them to a shift period instead of a port budget.
set_max_delay 10000 -to [get_ports {desc_ready s_axis_tready res_valid res_data[*]}]
set_max_delay 10000 -to [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# SCAN
# Port delays on clk count from its mean arrival at the registers (256.870 ps at slow). Inputs add it
# to their budget, outputs take it off.
# Port delays on ring_clk count from its mean arrival at the registers (55.272 ps at slow). Inputs add it
# to their budget, outputs take it off.
set_input_delay -clock clk -max 4256.870 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock clk -min 256.870 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock clk -max 3743.130 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock clk -min -256.870 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
# Chain 15 holds the ring-domain flops, so its ports count from ring_clk.
set_input_delay -clock ring_clk -max 4055.272 [get_ports {scan_in[15]}]
set_input_delay -clock ring_clk -min 55.272 [get_ports {scan_in[15]}]
set_output_delay -clock ring_clk -max 3944.728 [get_ports {scan_out[15]}]
set_output_delay -clock ring_clk -min -55.272 [get_ports {scan_out[15]}]

# RESETS
# Each reset is timed as an input of its own clock, because the top drives it from a reset synchronizer
# clocked by that clock. The budgets are those of other inputs of the same clock: rst_n 500 ps, ring_rst_n 4000 ps.
set_input_delay -clock clk -max 756.870 [get_ports rst_n]
set_input_delay -clock clk -min 256.870 [get_ports rst_n]
set_input_delay -clock ring_clk -max 4055.272 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 55.272 [get_ports ring_rst_n]

# CROSSINGS
# The chains never mix the two clocks, but the capture paths between them stay unrelated in this mode too.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
