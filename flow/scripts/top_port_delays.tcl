# PORT DELAYS AS SIGN-OFF READS THEM
# Procedures of the top's final report (top_final_report.tcl).
#
# Sign-off times one corner at a time, so the port budgets of the SDC
# (at_mean_arrival) count from the register clock pin nearest the mean
# arrival at that corner. The flow times both corners in one session, with
# one pin chosen for both. The router's timer also reads an output's delay
# against the early arrival at its reference pin for setup and the late one
# for hold, where sign-off takes one arrival at both ends, which reads every
# output low by the derates' spread over that pin's arrival. For each corner,
# the report therefore sets the committed delays again from the pin that
# sign-off would take, the maximum output delays lowered by that corner's
# spread and the minimum ones raised by it.

# {command side delay port} of each port delay in a constraint file that the
# flow wrote.
proc top_port_delays {sdc_file} {
  set pattern {^(set_input_delay|set_output_delay) ([-0-9.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$}
  set delays {}
  set file [open $sdc_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp $pattern $line all command delay side port]} {
      lappend delays [list $command $side $delay $port]
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      utl::error FLW 987 "unread port delay in $sdc_file: $line"
    }
  }
  close $file
  if {![llength $delays]} {
    utl::error FLW 986 "no port delay in $sdc_file"
  }
  return $delays
}

# The register clock pin whose arrival at this corner lies nearest the mean,
# the first by name among equals, and the mean.
proc top_corner_reference {corner} {
  set found [::clock_arrival::sinks clk]
  if {![dict exists $found $corner]} {
    utl::error FLW 989 "no register clock arrival at corner $corner"
  }
  set pins [dict get $found $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] }]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list $best $mean]
}

# Sets each delay from the reference pin, the outputs moved by spread (ns),
# and returns how many were set.
proc top_set_port_delays {delays reference spread} {
  foreach delay $delays {
    lassign $delay command side value port
    if {$command eq "set_output_delay"} {
      set value [expr {$side eq "max" ? $value - $spread : $value + $spread}]
    }
    $command [format %.4f $value] -clock clk -$side -reference_pin [get_pins $reference] [get_ports $port]
  }
  return [llength $delays]
}
