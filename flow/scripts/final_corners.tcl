# CORNER PARASITICS
# The stock report extracts once at nominal and times every corner on that
# SPEF. Each corner is extracted again here with its own scaled rules and
# read for that corner alone, as sign-off times them, and the stock report
# is written again on these. A level that defines a procedure
# corner_extraction extracts each corner by it instead (the top, by OpenRCX).
foreach scene [sta::scenes] {
  set corner [$scene name]
  if {[info commands ::corner_extraction] ne ""} {
    ::corner_extraction $corner $::env(RESULTS_DIR)/6_final_$corner.spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  }
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_metrics 6 "finish"

# SLACK BY MODE AND CORNER
# The second figures leave out the paths from input ports and to output
# ports. There the timer reads the port delay against the early arrival at
# its reference pin for setup and the late one for hold, where sign-off
# takes the same arrival at both ends, so these read up to 0.4 ns lower than
# at sign-off unless a level moves its port delays for each corner first
# (a procedure corner_port_delays, which the top defines).
proc report_corner_slack {mode} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    if {[info commands ::corner_port_delays] ne ""} {
      ::corner_port_delays $mode $corner
    }
    set all_slack {}
    set inner_slack {}
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000 -sort_by_slack]
      set slacks [lmap end $ends {$end slack}]
      set inner {}
      set worst ""
      foreach end $ends {
        if {[[$end pin] is_top_level_port] || [[get_property $end startpoint] is_top_level_port]} continue
        lappend inner [$end slack]
        if {$worst eq ""} {
          set worst "[get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
        }
      }
      puts "worst inside $mode $corner $check: $worst"
      append all_slack [format " %s %.3f" $check [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]]
      append inner_slack [format " %s %.3f" $check [expr {[tcl::mathfunc::min {*}$inner] * 1e9}]]
    }
    puts "final slack $mode $corner:$all_slack, inside:$inner_slack"
  }
}

# The flow's own bounds on the partition inputs (the top's port budgets) are
# taken out first, because sign-off never sees them. The shift constraints
# replace those of the function mode, so they come last.
set partition_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == hcm_partition" *]]
if {[llength $partition_pins]} {
  unset_path_exceptions -to $partition_pins
}
report_corner_slack func

set_mode shift
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_corner_slack shift
