# CORE CLOCK PERIOD
set clk_period 1000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros inside the block have a typical view only, so they get 10% either way where the block's
# netlist is linked.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
# Wide selects (240 loads and more) get a buffer tree from design repair; left to timing repair, they became
# long chains of buffers.
set_max_fanout 24 [current_design]

# STREAM
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$outside -max 450 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# DESCRIPTORS
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 500 $desc_in
set_input_delay {*}$outside -min 0 $desc_in
set_output_delay {*}$outside -max 500 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# RESULTS
set res_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 550 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 550 $res_out
set_output_delay {*}$outside -min 0 $res_out

# RING
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers: bound the wire, leave hold to the synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# Only the block's handshake crosses between the clocks, so these hold where its netlist is linked (the
# flat run) and are left out where its Liberty model stands for it. The core and ring clocks are unrelated:
# each crossing is bounded to 1 ns and hold is left to the synchronizers.
if {[llength [get_cells -quiet u_ifs/*]]} {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# SCAN
# The scan enable stays free here, unlike in the sign-off modes, because a clock gate whose test enable is held
# high passes no clock edge in the timer, and shift hold behind the gates would go unrepaired.
# Scan ports change only between cycles of the 100 MHz shift clock, so they keep 500 ps inside the block at
# every core period: a faster grade gives them a smaller input and output delay, not a smaller share.
set scan_delay [expr {$clk_period - 500}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16]}]
set_input_delay {*}$outside -max $scan_delay $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max $scan_delay $core_out
set_output_delay {*}$outside -min 0 $core_out
# Chains 15 (the block's) and 17 (the top's) hold the ring-domain flops, so their ports count from
# ring_clk.
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15] scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15] scan_in[17]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15] scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15] scan_out[17]}]
