# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift mode holds scan_mode high, so rst_n reaches every asynchronous reset
# straight through the bypass of the reset stage.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop loads SCD and every clock
# gate stays open on its test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_ref [at_mean_arrival clk]

# SCAN CHAINS
# scan_in comes from the previous segment of the top's chain, up to one
# partition pitch away along the north band.
set_input_delay {*}$clock_ref -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clock_ref -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clock_ref -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clock_ref -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# D pins and output registers still hold setup and hold checks while the
# chains shift.
set inputs [get_ports {rst_n col_valid col_data[*] time_epoch[*] ind_u_valid ind_u_data[*] ind_v_valid ind_v_data[*] res_ready}]
set_input_delay {*}$clock_ref -max 8.0 $inputs
set_input_delay {*}$clock_ref -min 0.0 $inputs

set outputs [get_ports {col_ready ind_u_ready ind_v_ready res_valid res_data[*]}]
set_output_delay {*}$clock_ref -max 8.0 $outputs
set_output_delay {*}$clock_ref -min 0.0 $outputs
