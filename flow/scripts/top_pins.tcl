set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set third_begin [format %.2f [expr {$die_width / 3}]]
set third_end [format %.2f [expr {2 * $die_width / 3}]]

# HIT STREAMS
set hit_ports [get_ports {hit_*_valid hit_*_data[*] hit_*_ready}]
set_io_pin_constraint -pin_names $hit_ports -region top:$third_begin-$third_end

# The hit_c_ready feedthrough has about 1.46 ns inside the block, so its pins
# stay side by side with the bits that select the partition flag.
set feedthrough [get_ports {hit_c_valid hit_c_data[35] hit_c_data[36] hit_c_data[37] hit_c_data[38] hit_c_data[39] hit_c_ready}]
set_io_pin_constraint -group -order -pin_names $feedthrough

# TRIP STREAM
set trip_ports [get_ports {trip_valid trip_data[*] trip_ready}]
set_io_pin_constraint -pin_names $trip_ports -region bottom:$third_begin-$third_end

# CLOCK, RESET AND SCAN
# These enter on the west edge beside the north band, where the clock trunk
# starts. The partitions are not placed yet, so the band is found from the
# outline, centred in the core.
set core [$block getCoreArea]
set master [[ord::get_db] findMaster hcm_partition]
set partition_top [expr {(([$core yMin] + [$core yMax]) / 2.0 + [$master getHeight] / 2.0) / $dbu}]
set west_begin [format %.2f [expr {$partition_top + 10.0}]]
set west_end [format %.2f [expr {$die_height - 20.0}]]
set west_ports [get_ports {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $west_ports -region left:$west_begin-$west_end
