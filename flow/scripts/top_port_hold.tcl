# INPUT HOLD AT THE PORTS
# With the pins at their handed-off places, sign-off read hold at
# hit_u_data[18] at -0.052 ns (fast corner) while the router's timer read
# every path at +0.056 ns or more. The input delays count from a
# -reference_pin, and the gap is about the spread that the derates put on
# that pin's arrival, a tenth of the clock latency, so for the flow's repair
# the minimum input delays are lowered by that spread at the fast corner,
# where hold is decided. It is taken on the global routes, since the tree
# stage prices the trunk so heavily that a correction there padded every
# input twice over. The change carries into the routed repair with the
# constraints, and the final report puts the committed figures back.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1

# The reference pin is the one that the tree stage chose and kept.
set stage_sdc [open $::env(RESULTS_DIR)/4_cts.sdc]
set pattern {set_input_delay [-0-9.]+ -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{hit_c_valid\}\]}
if {![regexp $pattern [read $stage_sdc] line reference]} {
  utl::error FLW 985 "no minimum input delay on hit_c_valid in 4_cts.sdc"
}
close $stage_sdc
set outside [list -clock clk -reference_pin [get_pins $reference]]

set hold_spread [expr {(1.05 - 0.95) * [mean_clock_arrival clk fast]}]
set hold_inputs [get_ports {hit_*_valid hit_*_data[*] trip_ready scan_in[*]}]
set_input_delay {*}$outside -min [format %.3f [expr {-$hold_spread}]] $hold_inputs
puts [format "port hold: minimum input delay %.3f ns on %d ports for repair" [expr {-$hold_spread}] [llength $hold_inputs]]

# OUTPUT HOLD AT THE PORTS
# The router reads an output's hold low by about the same spread, so the
# minimum output delays are raised by it. Without this the hit_c_ready
# feedthrough took hold buffers for both ends and lost 0.3 ns of setup.
set hold_outputs [get_ports {hit_*_ready trip_valid trip_data[*] scan_out[*]}]
set_output_delay {*}$outside -min [format %.3f $hold_spread] $hold_outputs
puts [format "port hold: minimum output delay %.3f ns on %d ports for repair" $hold_spread [llength $hold_outputs]]
