# CLOCK
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The tester holds both scan controls low in function, so the scan muxes, the
# clock-gate test enables and the reset bypasses are timed in their functional
# state only.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HIT STREAMS (north)
# hit_c_ready also follows hit_c_valid and hit_c_data[39:35] in the same
# cycle. That path is timed by the two budgets alone, which leave it about
# 1.46 ns inside the block.
set hit_inputs [get_ports {hit_*_valid hit_*_data[*]}]
set hit_outputs [get_ports hit_*_ready]
set_input_delay {*}$outside -max 3.4 $hit_inputs
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max 3.4 $hit_outputs
set_output_delay {*}$outside -min 0.0 $hit_outputs

# TRIP STREAM (south)
set trip_inputs [get_ports trip_ready]
set trip_outputs [get_ports {trip_valid trip_data[*]}]
set_input_delay {*}$outside -max 3.8 $trip_inputs
set_input_delay {*}$outside -min 0.0 $trip_inputs
set_output_delay {*}$outside -max 3.8 $trip_outputs
set_output_delay {*}$outside -min 0.0 $trip_outputs

# RESET
# rst_n is asynchronous to clk and reaches only the reset synchronizer in
# function. The bound keeps its wire short, and hold is not checked because
# the synchronizer absorbs the release.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN CHAINS (west)
# The scan ports keep their shift budgets so that every port has one. In
# function the scan flops take D, but the kit's flops check setup on SCD
# whatever SCE is, and the chains carry register state that nothing outside
# samples, so the paths from scan_in and to scan_out are cut here and timed
# in shift.
set_input_delay {*}$outside -max 8.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]
