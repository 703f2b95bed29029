# PARTITION INPUT BUDGETS FOR REPAIR
# Each partition closed its inputs against an outside share: a signal may
# reach its input pin no later than 2.5 ns after the mean clock arrival at
# its registers (Sambava-HCM partition port budgets, section Function mode).
# The partition's timing view keeps only its own setup arcs, against which
# the top has several nanoseconds to spare, so repair would leave a long
# wire to a partition on small cells and the share would be broken. Here
# each input pin gets a path delay bound that puts its required time at that
# share, less a margin for the wire inside the partition up to its first
# cell, so that repair sees the budget.
#
# A bound replaces the period T in the setup check, so with the required
# time R that the check now gives, the bound X = T + (target - R) moves the
# required time to the target; the required time is read back to confirm it. These bounds serve the flow's repair alone.
# Sign-off reads the committed constraints, and the project's flat timing
# check measures the shares on the extracted layout.
#
# Needs partition_arrival from the clock tree hook: the clock arrival at a
# partition's registers, as its clock pin and its view together give it.
set budget_outside 2.5
set budget_margin 0.25
set budget_period [get_property [get_clocks clk] period]
set budget_count 0
for {set i 0} {$i < 4} {incr i} {
  set target [expr {[partition_arrival $i slow] + $budget_outside - $budget_margin}]
  foreach pin [get_pins -of_objects [get_cells u_partition$i]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[lindex [split [get_full_name $pin] /] end] in {clk scan_en scan_mode}} continue
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    if {$path eq "" || [get_property $path slack] > 1e6} continue
    set bound [expr {$budget_period + $target - [get_property $path required]}]
    set_max_delay [format %.3f $bound] -to $pin
    # A recovery check under a bound drops the clock latency and the arc, so
    # the required time that the bound gives is read back and the bound set
    # once more by the difference.
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    set bound [expr {$bound + $target - [get_property $path required]}]
    set_max_delay [format %.3f $bound] -to $pin
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    if {abs([get_property $path required] - $target) > 0.002} {
      utl::error FLW 960 "the bound on [get_full_name $pin] gives [get_property $path required] ns, not $target"
    }
    incr budget_count
  }
  puts [format "partition input budgets u_partition%d: required arrival %.3f ns at the slow corner" $i $target]
}
puts "partition input budgets: $budget_count pins bounded"
