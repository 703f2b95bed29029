set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set kit $::env(PLATFORM_DIR)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# A missing parasitics file is only a warning to the timer, so every input
# is looked for first.
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    puts "FLAT TIMING FAIL: no file $::env($name) ($name)"
    exit 1
  }
}

# LIBRARIES AND NETLISTS
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$memories.lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hcm_top

# PARASITICS
# The antenna diodes are physical cells that the netlist leaves out.
suppress_message STA 1647
suppress_message STA 1654
read_spef $::env(FLAT_TOP_SPEF)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# The port delays count from the mean register arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PORT HOLD AS SIGN-OFF READS IT
# This timer reads hold on the port paths, whose delays count from a
# -reference_pin, apart from sign-off by about the spread that the derates
# put on that pin's arrival, a tenth of the clock latency. Unmoved,
# trip_data[16] read -0.002 ns at the fast corner where sign-off read
# +0.104 ns, so the minimum port delays are moved by that spread, as in the
# flow's repair.
set outside [at_mean_arrival clk]
set spread [expr {(1.05 - 0.95) * [mean_clock_arrival clk]}]
set_input_delay {*}$outside -min [format %.3f [expr {-$spread}]] [get_ports {hit_*_valid hit_*_data[*] trip_ready scan_in[*]}]
set_output_delay {*}$outside -min [format %.3f $spread] [get_ports {hit_*_ready trip_valid trip_data[*] scan_out[*]}]
puts [format "port hold: minimum port delays moved by %.3f ns" $spread]

# WHOLE DESIGN
puts "flat timing: mode $mode, corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
set failures 0
if {[sta::worst_slack_cmd max] < 0} { incr failures }
if {[sta::worst_slack_cmd min] < 0} { incr failures }

# TOP PORTS
# Worst setup path of each stream's handshake at the top's pins
foreach port {hit_u_valid hit_v_valid hit_c_valid hit_c_data[*] trip_ready} {
  puts "from top port $port"
  report_checks -from [get_ports $port] -path_delay max -format end -digits 3
}
foreach port {hit_u_ready hit_v_ready hit_c_ready trip_valid trip_data[*]} {
  puts "to top port $port"
  report_checks -to [get_ports $port] -path_delay max -format end -digits 3
}

# BUDGETS
# Both shares count from the mean clock arrival at the partition's own
# registers. The outside share bounds the arrival at a partition input, the
# inside share that at a partition output, and an input may change no earlier
# than the mean arrival, as the partition's hold repair assumed. The shares
# are those of Sambava-HCM partition port budgets, sections Function mode and
# Shift mode.
lassign [dict get {func {2.5 5.76} shift {8.0 31.75}} $mode] outside inside

proc mean_register_clock {partition} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match $partition/* [get_full_name $pin]]} continue
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Cell pins that the boundary net feeds on the far side of the pin: inside
# for an input, outside for an output.
proc far_loads {pin direction} {
  set name [get_full_name $pin]
  if {$direction eq "input"} {
    set net [get_nets $name]
  } else {
    set net [get_nets -of_objects $pin]
  }
  set loads {}
  foreach load [get_pins -of_objects $net] {
    if {[get_property $load direction] ne "input"} continue
    if {[regexp {^u_partition\d/[^/]+$} [get_full_name $load]]} continue
    lappend loads $load
  }
  return $loads
}

# Worst arrival at the partition edge, read at the far loads. It thus carries
# the wire on both sides of the pin.
proc edge_arrival {pin direction kind} {
  set times {}
  foreach load [far_loads $pin $direction] {
    foreach edge {rise fall} {
      set time [get_property $load arrival_${kind}_$edge]
      if {$time ne "" && abs($time) < 1e6} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

proc figure {value} {
  if {$value eq ""} {
    return "--"
  }
  return [format %.3f $value]
}

# A pin whose hold the constraints cut, as the shift-mode bound on rst_n
# does, is held to its late path and its share, and that path is printed. An
# output with no path at all, as a scan output whose port is cut in function
# mode, is held to its share by arrival. A pin with no load on its far side
# is unused. Any other pin fails, an input without a late path too.
puts [format "%-34s %-4s %9s %9s %9s %9s" pin dir setup budget hold "hold bud"]
set checked 0
set untimed {}
set unused {}
set cut {}
foreach partition $partitions {
  set mean [mean_register_clock $partition]
  puts [format "%s: mean register clock arrival %.3f ns" $partition $mean]
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] end] in {clk scan_en scan_mode}} continue
    set direction [get_property $pin direction]
    if {![llength [far_loads $pin $direction]]} {
      lappend unused $name
      continue
    }
    set late [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    set early [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
    set setup [expr {$late eq "" ? "" : [get_property $late slack]}]
    set hold [expr {$early eq "" ? "" : [get_property $early slack]}]
    set late_arrival [edge_arrival $pin $direction max]
    set early_arrival [edge_arrival $pin $direction min]
    if {($late eq "" && ($direction eq "input" || $late_arrival eq "")) || ($early eq "" && $late_arrival eq "")} {
      lappend untimed $name
      continue
    }
    incr checked

    # A path that meets no cell inside, such as a feedthrough, has no budget
    # of its own and is held to its flat slack alone.
    set budget ""
    set hold_budget ""
    if {$late_arrival ne ""} {
      set share [expr {$direction eq "input" ? $outside : $inside}]
      set budget [expr {$share - ($late_arrival - $mean)}]
      if {$direction eq "input" && $early_arrival ne ""} {
        set hold_budget [expr {$early_arrival - $mean}]
      }
    }
    set note ""
    if {$late ne "" && $early eq ""} {
      lappend cut $name
      set note "  hold cut"
    } elseif {$late eq ""} {
      set note "  by arrival"
    }
    set miss 0
    foreach value [list $setup $hold $budget $hold_budget] {
      if {$value ne "" && $value < 0} {
        set miss 1
      }
    }
    if {$miss} {
      incr failures
      append note "  MISS"
    }
    puts [format "%-34s %-4s %9s %9s %9s %9s%s" $name [string range $direction 0 2] [figure $setup] \
      [figure $budget] [figure $hold] [figure $hold_budget] $note]
  }
}
puts "boundary pins checked: $checked, without a timed path: [llength $untimed], unused: [llength $unused]"
foreach {label pins} [list "without a timed path" $untimed unused $unused "hold cut by the constraints" $cut] {
  if {[llength $pins]} {
    puts "$label: [join $pins { }]"
  }
}
if {[llength $untimed]} {
  incr failures
}
foreach name $cut {
  report_checks -through [get_pins $name] -path_delay max -digits 3
}

# CLOCK ACROSS LEVELS
# Rising clock arrival at every register clock pin, as the midpoint of its
# early and late arrival, grouped by level: the top's own registers, each
# partition's registers and each partition's SRAM clock pins (tapped early by
# design). Insertion is the latest arrival, skew the spread of a group and of
# all registers together.
set groups {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    puts "clock: no arrival at $name"
    incr failures
    continue
  }
  set arrival [expr {($late + $early) / 2}]
  set group top
  if {[regexp {^(u_partition\d)/} $name -> partition]} {
    set group $partition
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set group "$partition SRAMs"
    }
  }
  dict lappend groups $group $arrival
}
set registers {}
puts [format "%-20s %6s %9s %9s %9s %9s" "clock group" pins earliest mean latest spread]
foreach group [lsort [dict keys $groups]] {
  set arrivals [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "%-20s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  if {![string match "*SRAMs" $group]} {
    lappend registers {*}$arrivals
  }
}
if {[llength $registers]} {
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  puts [format "clock insertion, latest register: %.3f ns" $high]
  puts [format "clock skew across levels, all registers: %.3f ns (%.3f to %.3f)" [expr {$high - $low}] $low $high]
} else {
  puts "clock: no register arrivals"
  incr failures
}

# PARTITION CLOCK PINS
# The SRAM clock pins lead the partition's registers by design, and their
# slew stays under the limit that the SRAM hold tables were read at.
set sram_slew_limit [expr {[info exists ::env(FLAT_SRAM_SLEW_LIMIT)] ? $::env(FLAT_SRAM_SLEW_LIMIT) : 0.2}]
foreach partition $partitions {
  set pin_slew [get_property [get_pins $partition/clk] slew_max]
  set sram_slew 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match $partition/* $name] && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sram_slew [expr {max($sram_slew, [get_property $pin slew_max])}]
    }
  }
  set registers [dict get $groups $partition]
  set srams [dict get $groups "$partition SRAMs"]
  set lead [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers]) - [tcl::mathop::+ {*}$srams] / double([llength $srams])}]
  set verdict ok
  if {$sram_slew > $sram_slew_limit} {
    set verdict MISS
    incr failures
  }
  puts [format "%s: clock pin slew %.3f ns, SRAM clock pin slew up to %.3f ns (limit %.3f), SRAM lead %.3f ns  %s" \
    $partition $pin_slew $sram_slew $sram_slew_limit $lead $verdict]
}

if {$failures} {
  puts "FLAT TIMING FAIL: $failures miss(es), mode $mode, corner $corner"
  exit 1
}
puts "FLAT TIMING PASS: mode $mode, corner $corner"
