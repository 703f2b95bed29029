# PARTITION INPUT HOLD SHARES
# Each partition closed its hold on the promise that an input changes no
# earlier than the mean clock arrival at its registers. Its view holds the
# top only to the register that captures each pin, which may be clocked
# ahead of that mean: with the partition's clock gates, inputs of partition 3
# reached their pins up to 0.012 ns before it in flat timing. A pin whose
# required time lies below the partition's arrival plus 0.02 ns therefore
# gets a minimum delay bound that puts it there. The arrival takes the
# view's latest register insertion, which read 0.10 ns above the mean of the
# partition's registers in release 1.2 but only 0.015 to 0.025 ns above it
# once the scrub logic came in, where a bound 0.04 ns below the arrival left
# shares down to -0.043 ns in flat timing. A bound replaces the
# hold check of its paths, so a pin whose own arc asks for more keeps it.
# The bounds are set on the extracted routes, because the earlier stages
# price the trunk too heavily for an absolute bound. rst_n is left out: it
# reaches the partitions through the reset stages with a wide share, and a
# bound there would pad the reset tree.
if {[info commands partition_arrival] eq ""} {
  source $::env(TOP_SCRIPTS)/top_clock_views.tcl
}

set share_offset 0.02
set share_count 0
for {set i 0} {$i < 4} {incr i} {
  set target [expr {[partition_arrival $i fast] + $share_offset}]
  foreach pin [get_pins -of_objects [get_cells u_partition$i]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[lindex [split [get_full_name $pin] /] end] in {clk rst_n scan_en scan_mode}} continue
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
    if {$path eq "" || abs([get_property $path slack]) > 1e6} continue
    if {[get_property $path required] >= $target} continue
    set bound [expr {$target - [get_property $path required]}]
    set_min_delay [format %.3f $bound] -to $pin
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
    set bound [expr {$bound + $target - [get_property $path required]}]
    set_min_delay [format %.3f $bound] -to $pin
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
    if {abs([get_property $path required] - $target) > 0.002} {
      utl::error FLW 961 "the hold bound on [get_full_name $pin] gives [get_property $path required] ns, not $target"
    }
    incr share_count
  }
  puts [format "partition input hold shares u_partition%d: earliest arrival %.3f ns at the fast corner" $i $target]
}
puts "partition input hold shares: $share_count pins bounded"
