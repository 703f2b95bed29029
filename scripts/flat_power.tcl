set kit $::env(PLATFORM_DIR)
set corner typ_1p20V_25C
set scope [expr {[info exists ::env(FLAT_POWER_SCOPE)] ? $::env(FLAT_POWER_SCOPE) : "hcm_tb/dut"}]
set least_share [expr {[info exists ::env(FLAT_POWER_MIN_ANNOTATED)] ? $::env(FLAT_POWER_MIN_ANNOTATED) : 95.0}]
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set work [expr {[info exists ::env(FLAT_POWER_WORK)] ? $::env(FLAT_POWER_WORK) : "."}]

proc fail {text} {
  puts "FLAT POWER FAIL: $text"
  exit 1
}

proc milliwatts {watts} { format %8.3f [expr {$watts * 1e3}] }

# INPUTS
foreach name {FLAT_POWER_TOP_NETLIST FLAT_POWER_PARTITION_NETLIST FLAT_POWER_TOP_SPEF FLAT_POWER_PARTITION_SPEF FLAT_POWER_SDC
  FLAT_POWER_ACTIVITY FLAT_POWER_BENCH_LOG} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no file [expr {[info exists ::env($name)] ? $::env($name) : {}}] ($name)"
  }
}

# BENCH RUN
# The activity counts only if the same run passed the testbench. Its length
# in clock edges and its period are taken from the bench's own lines.
set log [open $::env(FLAT_POWER_BENCH_LOG)]
set bench [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $bench] || [regexp -line {^BENCH (FAIL|ERROR)} $bench]} {
  fail "the bench run in $::env(FLAT_POWER_BENCH_LOG) did not print BENCH PASS"
}
if {![regexp -line {^run (\S+),.* period ([0-9.]+) ns$} $bench -> test bench_period]
    || ![regexp -line {, edges ([0-9]+)$} $bench -> bench_edges]} {
  fail "no test name, period or edge count in $::env(FLAT_POWER_BENCH_LOG)"
}
puts "bench: test $test, $bench_edges clock edges at $bench_period ns, BENCH PASS"

# ACTIVITY SPAN
# A dump that stops early still declares every signal and so annotates every
# pin, so its last time stamp is held against the bench's length.
set vcd [open $::env(FLAT_POWER_ACTIVITY)]
set head [read $vcd 4096]
if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> step unit]} {
  close $vcd
  fail "no timescale in $::env(FLAT_POWER_ACTIVITY)"
}
set end [file size $::env(FLAT_POWER_ACTIVITY)]
set last ""
while {$last eq "" && $end > 0} {
  set start [expr {max(0, $end - 1000000)}]
  seek $vcd $start
  set stamps [regexp -all -inline -line {^#([0-9]+)$} [read $vcd [expr {$end - $start + 100}]]]
  set last [lindex $stamps end]
  set end $start
}
close $vcd
if {$last eq ""} {
  fail "no time stamp in $::env(FLAT_POWER_ACTIVITY)"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
set span_ns [expr {$last * $step * $unit_ns}]
set covered [expr {$span_ns / $bench_period}]
puts [format "activity: %s, scope %s, %.3f ns (%.1f clock periods)" $::env(FLAT_POWER_ACTIVITY) $scope $span_ns $covered]
if {$covered < $bench_edges - 2} {
  fail [format "the activity ends after %.0f of the bench's %d clock periods" $covered $bench_edges]
}

# LIBRARIES AND NETLISTS
# The SRAMs' read data leaves on clock-edge arcs, which the power engine
# never follows, so the read data and the logic behind it up to the next
# register would stay without activity. The copy read here, in the work
# folder, makes those arcs combinational.
read_liberty $kit/lib/sg13g2_stdcell_$corner.lib
file mkdir $work
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set file [open $::env(SRAM_DIR)/lib/${macro}_$corner.lib]
  set text [read $file]
  close $file
  if {![regsub -all {(timing_type\s*:\s*)rising_edge\y} $text {\1combinational} text]} {
    fail "no clock-edge arc in the Liberty of $macro"
  }
  set copy $work/${macro}_$corner.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
read_verilog $::env(FLAT_POWER_PARTITION_NETLIST)
read_verilog $::env(FLAT_POWER_TOP_NETLIST)
link_design hcm_top

# PARASITICS
# The antenna diodes are physical cells that the netlists leave out, and the
# SPEF of either level names them by the thousand.
suppress_msg 1647 1648 1650 1654
read_spef $::env(FLAT_POWER_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_POWER_PARTITION_SPEF)
}

# With the diode messages off, a SPEF of another layout would pass unseen, so
# every driver with a load must carry parasitics. Drivers without loads (the
# unused read data of the bank SRAMs' write port) have no routed net.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  # A top port is listed by its own name, which the pin query cannot parse.
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "no parasitics: $name"
    incr missing
  }
}
if {$missing} {
  fail "$missing loaded drivers without parasitics"
}

# CONSTRAINTS
# The port delays are set against the ideal clock, as before the tree. With
# a reference pin, as once the tree stands, the timer crashed on the first
# report after the clock below was removed. Port delays do not enter power.
set ::clock_tree_built 0
read_sdc $::env(FLAT_POWER_SDC)
set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $bench_period) > 0.01 * $clock_period} {
  fail "the bench ran clk at $bench_period ns, the SDC at $clock_period ns"
}

# CLOCK NETWORK
# Cells whose every output lies on the clock network, as the power report
# groups them: tree buffers, partition taps and clock gates. The SRAM read
# arcs are disabled while the network is traced, or it would run on through
# the read data. The timer traces it once, at the first question.
proc sram_read_arcs {command} {
  foreach {macro from to} {RM_IHPSG13_1P_512x64_c2_bm_bist A_CLK A_DOUT RM_IHPSG13_2P_256x32_c2_bm_bist A_CLK A_DOUT
    RM_IHPSG13_2P_256x32_c2_bm_bist B_CLK B_DOUT} {
    $command -from $from -to $to [get_lib_cells */$macro]
  }
}
sram_read_arcs set_disable_timing
set clock_cells [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {![llength $outputs]} continue
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {$clock} {
    dict set clock_cells [get_full_name $inst] 1
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
sram_read_arcs unset_disable_timing

# ACTIVITY
read_vcd -scope $scope $::env(FLAT_POWER_ACTIVITY)

# The power engine gives every pin of a defined clock's network the ideal
# clock's activity, two edges a period, and drops the dump's figures there,
# behind the clock gates too. The clock is therefore removed once its network
# is known and the dump is read, because the reader refuses a design without
# clocks. Every pin then takes the simulated activity, as in sign-off's power
# run, which defines no clock.
delete_clock [get_clocks clk]

# PINS AND CELLS
# Every connected signal pin of a leaf cell counts, clock pins included.
set pins 0
set annotated 0
set levels [linsert $partitions 0 top]
foreach level $levels {
  dict set cells $level 0
  foreach group {clock registers combinational macros total} {
    dict set power $level $group 0.0
  }
}
set scene [sta::cmd_scene]
set kinds [dict create]
set missed [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set name [get_full_name $inst]
  set level top
  regexp {^(u_partition\d)/} $name -> level
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal" || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
      incr annotated
    } else {
      regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {[*]} port
      dict incr missed "$cell/$port ($origin)"
    }
  }

  if {![dict exists $kinds $cell]} {
    dict set kinds $cell [get_property [get_lib_cells -of_objects $inst] is_memory]
  }
  if {[dict get $kinds $cell]} {
    set group macros
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group combinational
  }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  dict incr cells $level
  dict set power $level $group [expr {[dict get $power $level $group] + $watts}]
  dict set power $level total [expr {[dict get $power $level total] + $watts}]
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "annotated pins: %d of %d (%.2f %%, at least %.0f %%)" $annotated $pins $share $least_share]
foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $missed] 0 11] {
  puts "  not annotated: $count x $kind"
}
if {$share < $least_share} {
  fail [format "the activity annotates %.2f %% of the pins, under %.0f %%" $share $least_share]
}

# WHOLE STRIP
puts "flat power: corner $corner, clk $bench_period ns"
report_power -digits 4
lassign [sta::design_power $scene] - - - strip

# LEVELS
set sum 0.0
puts [format "%-18s %6s %8s %9s %13s %8s %8s" level cells clock registers combinational macros total]
foreach level $levels {
  set row [format "%-18s %6d" [expr {$level eq "top" ? "top own" : $level}] [dict get $cells $level]]
  foreach group {clock registers combinational macros total} {
    append row " " [milliwatts [dict get $power $level $group]]
  }
  puts $row
  set sum [expr {$sum + [dict get $power $level total]}]
}
puts "(mW)"
set partition_sum 0.0
foreach partition $partitions {
  set partition_sum [expr {$partition_sum + [dict get $power $partition total]}]
}
set first [dict get $power u_partition0 total]
set own [dict get $power top total]
puts "strip total:                     [milliwatts $strip] mW"
puts "top own:                         [milliwatts $own] mW"
puts "partitions together:             [milliwatts $partition_sum] mW"
puts "top own + 4 x u_partition0:      [milliwatts [expr {$own + 4 * $first}]] mW"
foreach partition $partitions {
  set watts [dict get $power $partition total]
  puts [format "%s against u_partition0:  %+7.2f %%" $partition [expr {100.0 * ($watts - $first) / $first}]]
}
if {abs($sum - $strip) > 1e-3 * $strip} {
  fail "the levels add up to [milliwatts $sum] mW, the strip to [milliwatts $strip] mW"
}

# A figure beyond what the strip's supply could carry is a fault of the
# analysis, not a result.
foreach level $levels {
  foreach group {clock registers combinational macros total} {
    set watts [dict get $power $level $group]
    if {!($watts >= 0.0 && $watts < 1.0)} {
      fail "$level $group reads [milliwatts $watts] mW, outside 0 to 1,000 mW"
    }
  }
}
puts "FLAT POWER PASS"
