# CORNER PARASITICS
# The stock report extracts once at nominal and times every corner on that
# SPEF. Each corner is extracted again here from the final DEF by OpenRCX in
# OpenROAD, which sign-off runs, with that corner's scaled rules, and read for
# that corner alone. On the same DEF, rules and cut resistances the router's
# own extraction reads some nets well above OpenRCX (Tools, section Notes),
# and it read the partition's recovery path from rst_n 0.08 ns below
# sign-off. The stock report is then written again on these.
set scripts [file dirname [file normalize [info script]]]
set ::env(RCX_LEFS) [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set ::env(RCX_DEF) $::env(RESULTS_DIR)/6_final.def

foreach scene [sta::scenes] {
  set corner [$scene name]
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef

  # A level whose views are made on the router's extraction keeps that as
  # 6_final_CORNER.spef, and the report reads OpenRCX's from a file beside it.
  if {[env_var_equals ROUTER_CORNER_SPEF 1]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
    write_spef $spef
    set spef $::env(RESULTS_DIR)/6_final_${corner}_openrcx.spef
  }

  set ::env(RCX_RULES) $::env(RCX_RULES_[string toupper $corner])
  set ::env(RCX_SPEF) $spef
  set log $::env(LOG_DIR)/6_report_openrcx_$corner.log
  file delete $spef
  exec openroad -no_splash -no_init -threads 1 -exit $scripts/openrcx_extract.tcl > $log 2>@1
  if {![file exists $spef]} {
    utl::error FLW 988 "OpenRCX wrote no SPEF for corner $corner (see $log)"
  }
  puts "corner $corner: extracted by OpenRCX from 6_final.def"
  read_spef -corner $corner $spef
}
report_metrics 6 "finish"

# PORT DELAYS BY CORNER
# Each corner is read with the committed port delays of its mode, as sign-off
# reads them: in function mode those of the tree stage, which a later repair
# may have moved, and in shift mode those that the shift constraints set.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
source $scripts/port_delays.tcl
set ::port_delays [dict create func [read_port_delays $::env(RESULTS_DIR)/4_cts.sdc]]

proc corner_port_delays {mode corner} {
  if {![dict exists $::port_delays $mode]} {
    set written $::env(OBJECTS_DIR)/final_report_$mode.sdc
    write_sdc $written
    dict set ::port_delays $mode [read_port_delays $written]
  }
  set reference [corner_reference $corner]
  set count [apply_port_delays [dict get $::port_delays $mode] $reference $corner]

  # Each port keeps only the delays just set, none from another pin.
  set written $::env(OBJECTS_DIR)/final_report_${mode}_$corner.sdc
  write_sdc $written
  set file [open $written]
  set kept [regexp -all -line {^set_(input|output)_delay } [read $file]]
  close $file
  if {$kept != $count} {
    utl::error FLW 990 "$kept port delays in $mode at $corner, where $count were set"
  }
  puts [format "port delays: %s %s, %d set, reference %s at %s ns" $mode $corner $count $reference \
    [join [clock_pin_arrival $reference $corner] :]]
}

# SLACK BY MODE AND CORNER
# The second figures leave out the paths from input ports and to output
# ports, so that a gap at the ports can be told from one inside.
proc report_corner_slack {mode} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    corner_port_delays $mode $corner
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
