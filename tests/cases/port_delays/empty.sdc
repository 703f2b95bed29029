# A constraint file without any port delay: the reader must stop.
current_design hcm_top
create_clock -name clk -period 8.5100 [get_ports {clk}]
