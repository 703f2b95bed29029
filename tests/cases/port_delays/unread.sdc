# The second output delay has no reference pin, so the reader cannot take it
# and must stop rather than leave the port out.
current_design hcm_top
create_clock -name clk -period 8.5100 [get_ports {clk}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_merge.skid_data[2]$_DFFE_PP0P_/CLK}] [get_ports {hit_c_ready}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay [get_ports {hit_u_ready}]
