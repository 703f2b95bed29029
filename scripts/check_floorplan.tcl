set utilization_band {47.0 57.0}
set gap_width 100.0
set gap_tolerance 1.0
set halo_x 5.0
set halo_y 10.0
set table_channel 700.0
set max_fanout 8
set table_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist

set misses 0
proc item {ok name detail} {
  upvar #0 misses misses
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

proc load_def {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::env(LEF_FILES) {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    puts "FAIL read: $def"
    exit 1
  }
  return [$chip getBlock]
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# UTILIZATION AT FLOORPLAN
set block [load_def $::env(FLOORPLAN_DEF)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_band low high
item [expr {$utilization >= $low && $utilization <= $high}] "utilization at floorplan" \
  [format "%.1f%% of %.0f um2 (band %.0f to %.0f%%)" $utilization $core_area $low $high]

# PLACED PARTITION
set block [load_def $::env(PLACED_DEF)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# MACROS
set tables {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $table_master} {
    lappend tables $inst
  } elseif {$master eq $bank_master && [regexp {g_bank\\?\[([0-3])\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
item [expr {[llength $tables] == 1 && [dict size $banks] == 4}] "macro count" \
  "[llength $tables] table and [dict size $banks] banks"
if {[llength $tables] != 1 || [dict size $banks] != 4} {
  exit 1
}
set table [lindex $tables 0]

set orientations [list $table R0 [dict get $banks 0] R0 [dict get $banks 1] R0 \
                       [dict get $banks 2] MX [dict get $banks 3] MX]
foreach {inst wanted} $orientations {
  set orient [$inst getOrient]
  item [expr {$orient eq $wanted}] "macro orientation" "[$inst getName] is $orient, planned $wanted"
}

foreach bank {0 1} {
  set box [[dict get $banks $bank] getBBox]
  set slack [um [expr {[$core yMax] - [$box yMax]}]]
  item [expr {$slack >= 0 && $slack < $row_height}] "north edge" \
    [format "U bank %d ends %.2f um below the core edge" $bank $slack]
}
foreach bank {2 3} {
  set box [[dict get $banks $bank] getBBox]
  set slack [um [expr {[$box yMin] - [$core yMin]}]]
  item [expr {$slack >= 0 && $slack < $row_height}] "south edge" \
    [format "V bank %d starts %.2f um above the core edge" $bank $slack]
}

set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set gaps {}
foreach {west east side} {0 1 north 2 3 south} {
  set x0 [um [[[dict get $banks $west] getBBox] xMax]]
  set x1 [um [[[dict get $banks $east] getBBox] xMin]]
  dict set gaps $side [list $x0 $x1]
  set width [expr {$x1 - $x0}]
  set offset [expr {($x0 + $x1) / 2 - $centre}]
  item [expr {abs($width - $gap_width) <= $gap_tolerance && abs($offset) <= $gap_tolerance}] "$side gap" \
    [format "%.2f um wide, centre %.2f um off the die centre" $width $offset]
}

set box [$table getBBox]
set west [um [expr {[$box xMin] - [$core xMin]}]]
set below [um [expr {[$box yMin] - [[[dict get $banks 2] getBBox] yMax]}]]
set above [um [expr {[[[dict get $banks 0] getBBox] yMin] - [$box yMax]}]]
set channel [expr {[um [expr {[$core xMax] - [$box xMax]}]] - $halo_x}]
item [expr {$west >= 0 && $west < $halo_x && $below > 0 && $above > 0 && abs($below - $above) <= 2 * $row_height}] "table in middle band" \
  [format "%.2f um off the west core edge, %.1f um above the V banks, %.1f um below the U banks" $west $below $above]
item [expr {$channel >= $table_channel}] "lane channel" \
  [format "%.1f um free east of the table (at least %.0f)" $channel $table_channel]

# HALOS AND KEEP-OUTS
set blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  $blockage getBBox
}]
foreach inst [concat [list $table] [dict values $banks]] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set ok [expr {$halo ne "NULL"}]
  if {$ok} {
    set sides [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {um $value}]
    set ok [expr {[lindex $sides 0] >= $halo_x && [lindex $sides 2] >= $halo_x &&
                  [lindex $sides 1] >= $halo_y && [lindex $sides 3] >= $halo_y}]
  } else {
    set sides none
  }
  item $ok "macro halo" "[$inst getName] halo $sides"

  # the keep-out is macro and halo, clipped to the core
  set x0 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
  set covered 0
  foreach area $blockages {
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  item $covered "placement blockage" "[$inst getName] and its halo under a hard blockage"

  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  item [expr {$intruders == 0}] "keep-out" "$intruders cells inside [$inst getName] and its halo"
}

# PINS
set north_groups {clk rst_n scan_en scan_mode scan_in* scan_out* col_* time_epoch* ind_*}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side [expr {[string match res_* $name] ? "south" : "north"}]
  if {$side eq "north" && ![tcl::mathop::+ {*}[lmap pattern $north_groups {string match $pattern $name}]]} {
    lappend misplaced "$name (no group)"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name ([llength $pins] shapes)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
  lassign [dict get $gaps $side] x0 x1
  if {!$edge || $x < $x0 || $x > $x1 || $layer ni {Metal2 Metal4}} {
    lappend misplaced [format "%s (%s at x %.2f)" $name $layer $x]
  }
}
item [expr {[llength $misplaced] == 0}] "pin sides" \
  "$signal_pins signal pins, [llength $misplaced] outside their centre gap[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# ROUTING LAYERS
set layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
item [expr {$layers eq {Metal2 Metal5}}] "routing layers" "signals on [join $layers ..]"

# SCAN CHAINS
# A chain is followed from scan_in[k] through buffers and inverters to one SCD
# pin, then from that flop's Q, until it reaches scan_out[k].
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [[$inst findITerm X] getNet]
  } elseif {[string match sg13g2_inv_* $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[repeater_output $inst] ne ""} {
        lappend nets [repeater_output $inst]
      }
    }
  }
  return $found
}
proc driven_from {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [repeater_output [$iterm getInst]] ne ""} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
item [expr {$plain_flops == 0}] "scan flops" "[llength $scan_flops] scan flops, $plain_flops flops left unswapped"

set reset_net [[$block findBTerm rst_n] getNet]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set lengths {}
set visited 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last "NULL"
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set end [$load getName]
      break
    }
    set last [$load getInst]
    incr length
    if {$length > [llength $scan_flops]} {
      set end "a loop"
      break
    }
    set net [[$last findITerm Q] getNet]
  }
  lappend lengths $length
  incr visited $length
  item [expr {$end eq "scan_out\[$chain\]"}] "scan chain $chain" "$length flops from scan_in\[$chain\] to $end"

  if {$last ne "NULL"} {
    set d_net [[$last findITerm D] getNet]
    set first_stage [expr {[[$last findITerm RESET_B] getNet] eq $reset_net && $d_net ne "NULL"}]
    if {$first_stage} {
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set first_stage 0
        }
      }
    }
    item [expr {!$first_stage}] "scan chain $chain end" "ends on [$last getName]"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
item [expr {$spread <= 1 && $visited == [llength $scan_flops]}] "chain balance" \
  "lengths $lengths hold $visited of [llength $scan_flops] scan flops"

# SCAN ENABLE
set loose 0
foreach inst $scan_flops {
  if {![driven_from [[$inst findITerm SCE] getNet] scan_en]} {
    incr loose
  }
}
item [expr {$loose == 0}] "scan enable" "$loose scan flops off scan_en"

set gates 0
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  if {![driven_from [[$inst findITerm SCE] getNet] scan_en]} {
    incr loose
  }
}
item [expr {$gates > 0 && $loose == 0}] "clock gate test enable" "$loose of $gates clock gates off scan_en"

set nets [list [[$block findBTerm scan_en] getNet]]
set worst 0
set buffers 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[repeater_output [$iterm getInst]] ne ""} {
      incr buffers
      lappend nets [repeater_output [$iterm getInst]]
    }
  }
  set worst [expr {max($worst, $loads)}]
}
item [expr {$worst <= $max_fanout && $buffers > 0}] "scan enable tree" "$buffers buffers, largest fanout $worst"

if {$misses} {
  puts "check_floorplan: $misses items missed"
  exit 1
}
puts "check_floorplan: all items met"
