# Reads one constraint file with the port delay reader of the final report
# (flow/scripts/port_delays.tcl) and prints how many delays it took. The
# reader stops on a line it cannot read and on a file without any.
source [file join [file dirname [info script]] .. flow scripts port_delays.tcl]
set delays [read_port_delays $::env(PORT_DELAY_SDC)]
puts "PORT DELAYS READ: [llength $delays] from $::env(PORT_DELAY_SDC)"
