# COMMITTED PORT DELAYS
# The repair's minimum input and output delays go back to the committed 0 ns,
# against the reference pin that the stages kept, before the corners are
# reported.
set stage_sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set pattern {set_input_delay [-0-9.]+ -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{hit_c_valid\}\]}
if {![regexp $pattern [read $stage_sdc] line reference]} {
  utl::error FLW 984 "no minimum input delay on hit_c_valid in 6_final.sdc"
}
close $stage_sdc
set_input_delay 0.0 -clock clk -min -reference_pin [get_pins $reference] [get_ports {hit_*_valid hit_*_data[*] trip_ready scan_in[*]}]
set_output_delay 0.0 -clock clk -min -reference_pin [get_pins $reference] [get_ports {hit_*_ready trip_valid trip_data[*] scan_out[*]}]

source $::env(TOP_SCRIPTS)/final_corners.tcl
