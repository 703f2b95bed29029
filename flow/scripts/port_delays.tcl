# PORT DELAYS AS SIGN-OFF READS THEM
# Sign-off times one corner at a time, so the port budgets of the SDC
# (at_mean_arrival) count from the register clock pin nearest the mean
# arrival at that corner. The flow times both corners in one session, with
# one pin chosen for both. Both timers read an input delay against the late
# arrival at its reference pin for setup and the early one for hold. An
# output delay differs. Sign-off reads it against the same arrivals, with no
# clock reconvergence pessimism removed. The router's timer reads it against
# the early arrival for setup and the late one for hold, and then removes the
# pessimism of the clock path that the pin shares with the launching
# register. That credit changes from one register to the next, so no single
# move of the delay can match sign-off. The final report therefore sets
# every input delay again from the pin that sign-off would take at that
# corner, and every output delay from the clock edge alone, less that pin's
# late arrival (maximum) or early arrival (minimum).

# {command side delay port} of each port delay in a constraint file that the
# flow wrote.
proc read_port_delays {sdc_file} {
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
# the first by name among equals.
proc corner_reference {corner} {
  set found [::clock_arrival::sinks clk]
  if {![dict exists $found $corner]} {
    utl::error FLW 989 "no register clock arrival at corner $corner"
  }
  set pins [dict get $found $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] }]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# Early and late arrival (ns) of the rising clock at a pin.
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    utl::error FLW 991 "no rising clock arrival at $pin at corner $corner"
  }
  return [list $early $late]
}

# Sets each delay at one corner and returns how many were set. Each call
# replaces the delays of the call before, because none is added.
proc apply_port_delays {delays reference corner} {
  lassign [clock_pin_arrival $reference $corner] early late
  foreach delay $delays {
    lassign $delay command side value port
    if {$command eq "set_input_delay"} {
      set_input_delay $value -clock clk -$side -reference_pin [get_pins $reference] [get_ports $port]
    } else {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set_output_delay [format %.6f [expr {$value - $arrival}]] -clock clk -$side [get_ports $port]
    }
  }
  return [llength $delays]
}
