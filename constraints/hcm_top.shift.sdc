# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds scan_mode and scan_en high for the whole load and unload, so
# every flop takes its scan input and rst_n bypasses the reset stages.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN CHAINS (west)
set_input_delay {*}$outside -max 8.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# HIT AND TRIP STREAMS
# The streams are idle during shift. They keep their function budgets so that
# the hit_c_ready feedthrough and the registered outputs stay timed.
set hit_inputs [get_ports {hit_*_valid hit_*_data[*]}]
set hit_outputs [get_ports hit_*_ready]
set_input_delay {*}$outside -max 3.4 $hit_inputs
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max 3.4 $hit_outputs
set_output_delay {*}$outside -min 0.0 $hit_outputs
set_input_delay {*}$outside -max 3.8 [get_ports trip_ready]
set_input_delay {*}$outside -min 0.0 [get_ports trip_ready]
set_output_delay {*}$outside -max 3.8 [get_ports {trip_valid trip_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {trip_valid trip_data[*]}]

# RESET
# With scan_mode high rst_n drives every asynchronous reset directly. The
# tester keeps it released during shift, so only its spread is bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
