# CLOCK
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Function mode holds scan_mode low, so the partition reset comes from its own
# reset stage and not straight from the rst_n pin.
set_case_analysis 0 [get_ports scan_mode]
# Function mode holds scan_en low, so every scan flop captures on D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# The top drives every pin from a station through an sg13g2_buf_4 and about
# 100 um of band wire, and each output sees that wire and a station input.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_ref [at_mean_arrival clk]

# NORTH INTERFACE
set north_inputs [get_ports {rst_n col_valid col_data[*] time_epoch[*] ind_u_valid ind_u_data[*] ind_v_valid ind_v_data[*]}]
set_input_delay {*}$clock_ref -max 2.5 $north_inputs
set_input_delay {*}$clock_ref -min 0.0 $north_inputs

set north_outputs [get_ports {col_ready ind_u_ready ind_v_ready}]
set_output_delay {*}$clock_ref -max 2.5 $north_outputs
set_output_delay {*}$clock_ref -min 0.0 $north_outputs

# SOUTH INTERFACE
set south_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clock_ref -max 2.5 $south_outputs
set_output_delay {*}$clock_ref -min 0.0 $south_outputs

# res_ready is not registered at the pin. It pops the result FIFO and enables
# the output register, and its inside share pays for that logic.
set_input_delay {*}$clock_ref -max 2.5 [get_ports res_ready]
set_input_delay {*}$clock_ref -min 0.0 [get_ports res_ready]

# SCAN PORTS
# The chains are idle in function mode but stay timed through the scan flops.
set_input_delay {*}$clock_ref -max 2.5 [get_ports {scan_in[*]}]
set_input_delay {*}$clock_ref -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clock_ref -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$clock_ref -min 0.0 [get_ports {scan_out[*]}]
