# Midpoint of the early and late arrival of a rising clock at a pin.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    utl::error FLW 941 "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Latest register clock insertion inside the partition, as its timing view
# states it, at the clock slew on its pin.
proc view_insertion {scene slew} {
  set file [open $::env(PARTITION_VIEWS)/hcm_partition_$scene.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values]} {
    return 0
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
  set index [split $index ,]
  for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $slew} {incr k} {}
  set x0 [lindex $index [expr {$k - 1}]]
  set x1 [lindex $index $k]
  set y0 [lindex $values [expr {$k - 1}]]
  set y1 [lindex $values $k]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Clock arrival at a partition's registers: at its pin plus the view's
# insertion.
proc partition_arrival {i scene} {
  set pin u_partition$i/clk
  return [expr {[clock_arrival $pin $scene] + [view_insertion $scene [get_property [get_pins $pin] slew_max]]}]
}
