set block [ord::get_db_block]
set ::clock_tree_built 1

source $::env(TOP_SCRIPTS)/top_clock_views.tcl

# Register group that a clock pin hangs from, named by its tap, found by
# walking up the tree through buffers, inverters and clock gates.
proc group_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clk_registers(\d)} [$driver getName] -> tap]} {
      return registers$tap
    }
    set iterm [$driver findITerm [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
  }
  return ""
}

# Mean clock arrival of the top's registers in each group, by scene, with one
# register of each group kept for reference.
proc top_register_means {} {
  set groups {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match u_partition* $name]} continue
    set group [group_of [sta::sta_to_db_pin $pin]]
    if {$group ne ""} {
      dict lappend groups $group $name
    }
  }
  set means {}
  dict for {group names} $groups {
    dict set means reference $group [lindex $names 0]
    foreach scene {slow fast} {
      set arrivals [lmap name $names {clock_arrival $name $scene}]
      dict set means $scene $group [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    }
  }
  return $means
}

proc report_balance {title means} {
  puts "clock balance $title"
  foreach scene {slow fast} {
    for {set i 0} {$i < 4} {incr i} {
      set partition [partition_arrival $i $scene]
      set top [dict get $means $scene registers$i]
      puts [format "  %-4s u_partition%d: top registers %.3f ns, partition registers %.3f ns, top later by %.3f ns" \
        $scene $i $top $partition [expr {$top - $partition}]]
    }
  }
}

set means [top_register_means]
report_balance "after the tree" $means

# TAP BALANCE
# Every group of top registers and every partition are brought to the latest
# of them all at the slow corner, with buffers at the root of the group's
# tree or ahead of the partition clock pin. A stage that leaves a group
# further from the target than before is taken out again, because one stage
# ahead of a partition pin is worth about 0.25 ns. The fast corner follows,
# because the partition's own tree is made of the same buffers.
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbNet_destroy $input
  estimate_parasitics -placement
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set stage_master sg13g2_buf_4
set target 0
dict for {group mean} [dict get $means slow] {
  set target [expr {max($target, $mean)}]
}
for {set i 0} {$i < 4} {incr i} {
  set target [expr {max($target, [partition_arrival $i slow])}]
}
dict for {group top} [dict get $means slow] {
  set reference [dict get $means reference $group]
  set stages 0
  while {$stages < 16 && $target - $top > 0} {
    set before [clock_arrival $reference slow]
    insert_buffer -buffer_cell $stage_master -net [get_nets clk_${group}_output] \
      -buffer_name clk_${group}_delay -net_name clk_${group}_delayed
    estimate_parasitics -placement
    set after [expr {$top + [clock_arrival $reference slow] - $before}]
    if {abs($target - $after) >= abs($target - $top)} {
      remove_stage [driver_of [[ord::get_db_block] findNet clk_${group}_output]]
      break
    }
    set top $after
    incr stages
  }
  puts "$group: $stages delay stage(s)"
}
for {set i 0} {$i < 4} {incr i} {
  set partition [partition_arrival $i slow]
  set pin [[[ord::get_db_block] findInst u_partition$i] findITerm clk]
  set stages 0
  while {$stages < 16 && $target - $partition > 0} {
    insert_buffer -buffer_cell $stage_master -load_pins [get_pins u_partition$i/clk] \
      -buffer_name clk_partition${i}_delay -net_name clk_partition${i}_delayed
    estimate_parasitics -placement
    set after [partition_arrival $i slow]
    if {abs($target - $after) >= abs($target - $partition)} {
      remove_stage [driver_of [$pin getNet]]
      break
    }
    set partition $after
    incr stages
  }
  puts "partition $i: $stages delay stage(s)"
}
detailed_placement
estimate_parasitics -placement
report_balance "after the tap balance" [top_register_means]

# PORT BUDGETS
# The SDC is read again now that the tree stands, so that the port delays
# count from the mean register arrival.
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_SCRIPTS)/top_budgets.tcl

# REPAIR
source $::env(TOP_HOLD_REPAIR)
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# REPORTS
report_balance "after repair" [top_register_means]
report_clock_skew
foreach scene {slow fast} {
  puts "corner $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_tns
report_tns -min
report_design_area
