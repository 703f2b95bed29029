set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set ::clock_tree_built 1

# The port delays are set only once the tree is final, so the mean arrival
# is taken from the helper alone until then.
source /opt/signoff/sdc.tcl

# Midpoint of the early and late arrival of a rising clock at a pin.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    utl::error FLW 940 "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# The output net gets a name of its own, because a netlist reader refuses a
# cell and a net of the same name.
proc place_clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# SRAM CLOCK BRANCHES
# The SRAM clock pins leave the register tree and get branches of their own
# from the clock port, so that they are clocked ahead of the registers. Each
# branch runs down the channel east of the table and then along the row in
# front of the macro pins, with a repeater every 650 um and a last one 14 um
# off the pin edge, which keeps the pin slew well under 0.2 ns. Branches share
# the repeaters of their common stretch. The channel is kept 30 um clear of
# the table, because its read data leaves round that corner.
set repeater [[ord::get_db] findMaster sg13g2_buf_16]
set step [expr {650 * $dbu}]

set macros {}
set table ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      set table $inst
    }
  }
}
set trunk_x [expr {[[$table getBBox] xMax] + 30 * $dbu}]
set port_x [[$clock_port getBBox] xMin]
set port_y [expr {[[$clock_port getBBox] yMin] - 10 * $dbu}]
set head_net [place_clock_buffer $repeater sram_clk_head $port_x $port_y $clock_net]

set count 0
set shared {}
set sram_pins {}
foreach macro $macros {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  set xs [lmap iterm $pins {[$iterm getBBox] xMin}]
  set pin_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set pin_y [[[lindex $pins 0] getBBox] yMin]
  set box [$macro getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set end_y [expr {[$box yMin] - 14 * $dbu}]
  } else {
    set end_y [expr {[$box yMax] + 14 * $dbu}]
  }

  set corners [list $port_x $port_y $trunk_x $port_y $trunk_x $end_y $pin_x $end_y]
  set points {}
  set along 0
  set next $step
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $along + $length >= $next} {
      set share [expr {($next - $along) / double($length)}]
      lappend points [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
      set next [expr {$next + $step}]
    }
    set along [expr {$along + $length}]
  }
  if {[llength $points] && $along - ($next - $step) < $step / 3} {
    set points [lrange $points 0 end-1]
  }
  lappend points [list $pin_x $end_y]

  set net $head_net
  foreach point $points {
    set key "[$net getName] $point"
    if {![dict exists $shared $key]} {
      dict set shared $key [place_clock_buffer $repeater "sram_clk_[incr count]" {*}$point $net]
    }
    set net [dict get $shared $key]
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
    lappend sram_pins "[$macro getName]/[[$iterm getMTerm] getName]"
  }
}

# Leaves of the register tree that drove nothing but SRAM pins are dropped.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[string match clkbuf_* [$driver getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

detailed_placement
estimate_parasitics -placement

# REGISTER TREE DELAY
# The branches cannot reach the south banks much before 0.75 ns at the slow
# corner, so the register tree is delayed at its root until the latest SRAM
# pin leads the mean register arrival by SRAM_CLOCK_OFFSET. A delay here is
# common to every register path and costs them nothing.
set offset $::env(SRAM_CLOCK_OFFSET)
set stage_master [[ord::get_db] findMaster sg13g2_buf_4]
set latest [tcl::mathfunc::max {*}[lmap pin $sram_pins {clock_arrival $pin slow}]]
set shortfall [expr {$latest + $offset - [mean_clock_arrival clk slow]}]

set roots {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "sram_clk_head"} {
    lappend roots $iterm
  }
}
set root_name "[[[lindex $roots 0] getInst] getName]/[[[lindex $roots 0] getMTerm] getName]"
lassign [[[lindex $roots 0] getInst] getLocation] root_x root_y
set stages 0
while {$shortfall > 0 && $stages < 8} {
  set before [clock_arrival $root_name slow]
  set feed [[lindex $roots 0] getNet]
  set net [place_clock_buffer $stage_master "clk_root_delay_[incr stages]" $root_x $root_y $feed]
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  set shortfall [expr {$shortfall - ([clock_arrival $root_name slow] - $before)}]
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
source $::env(PARTITION_SDC)

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# REPORTS
set means {}
foreach scene {slow fast} {
  dict set means $scene [mean_clock_arrival clk $scene]
}
puts "SRAM clock pins: $stages root delay stage(s), register mean [format %.3f [dict get $means slow]] ns slow, [format %.3f [dict get $means fast]] ns fast"
foreach pin $sram_pins {
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  puts [format "  %-40s offset %.3f slow %.3f fast, slew %.3f" $pin \
    [expr {[dict get $means slow] - $slow}] [expr {[dict get $means fast] - $fast}] \
    [get_property [get_pins $pin] slew_max]]
}
set sram_pin_names [lmap pin $sram_pins {get_full_name [get_pins $pin]}]
foreach scene {slow fast} {
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {$name ni $sram_pin_names} {
      lappend latencies [clock_arrival $name $scene]
    }
  }
  set latencies [lsort -real $latencies]
  puts [format "register clock arrival %s: %.3f to %.3f ns, spread %.3f ns over %d pins" $scene \
    [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies]]
}
report_clock_skew
foreach scene {slow fast} {
  puts "corner $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_tns
report_tns -min
report_design_area
