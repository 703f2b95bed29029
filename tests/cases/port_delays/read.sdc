# Three port delays in the form that the flow writes them: all must be read.
current_design hcm_top
create_clock -name clk -period 8.5100 [get_ports {clk}]
set_input_delay 2.1000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_station.col_data[0]$_DFF_PP0_/CLK}] [get_ports {hit_c_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_merge.skid_data[2]$_DFFE_PP0P_/CLK}] [get_ports {hit_c_ready}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_merge.skid_data[2]$_DFFE_PP0P_/CLK}] [get_ports {hit_c_ready}]
