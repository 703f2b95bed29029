# LEVEL FIGURES
# Utilization of each level, the partition channels and the top's bands, read
# from the routed databases of both levels. Utilization is taken as the plan
# takes it (Sambava-HCM implementation plan, section Floorplan): for the
# partition, standard cells and macros over the whole partition outline; for
# the top, its own standard cells over the core rows that the partitions
# leave free. Fill, decap and tie-off fill cells are left out. A figure that
# can't be read fails the script.
set failures 0

proc fail {text} {
  global failures
  puts "LEVEL FIGURES FAIL: $text"
  incr failures
}

proc is_fill {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST CORE_WELLTAP}
    || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]}]
}

proc area_um2 {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

proc cell_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    } elseif {![is_fill $master]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      incr count
    }
  }
  return [list $cells $macros $count]
}

# One level a session: LEVEL is partition or top, LEVEL_DB its database.
set level $::env(LEVEL)
if {![file exists $::env(LEVEL_DB)]} {
  fail "no file $::env(LEVEL_DB) for the $level"
  exit 1
}
read_db $::env(LEVEL_DB)

# PARTITION
if {$level eq "partition"} {
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [area_um2 [$block getDieArea] $dbu]
lassign [cell_areas $block] cells macros count
if {$outline <= 0 || $count == 0} {
  fail "partition outline or cells not found"
} else {
  puts [format "partition outline: %.2f x %.2f um, %.0f um2" \
    [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}] $outline]
  puts [format "partition cells: %d, %.0f um2; macros %.0f um2" $count $cells $macros]
  puts [format "partition utilization: %.1f%% of the outline" [expr {100.0 * ($cells + $macros) / $outline}]]
}
}

# TOP
if {$level eq "top"} {
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hcm_partition"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != 4} {
  fail "found [llength $partitions] partitions in the top, not four"
  exit 1
}
set partition_area 0.0
foreach inst $partitions {
  set partition_area [expr {$partition_area + [area_um2 [$inst getBBox] $dbu]}]
}
set free [expr {[area_um2 $core $dbu] - $partition_area}]
lassign [cell_areas $block] cells macros count
puts [format "top die: %.2f x %.2f um" \
  [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts [format "top cells: %d, %.0f um2 in %.0f um2 of free core" $count $cells $free]
puts [format "top utilization: %.1f%% of the free core" [expr {100.0 * $cells / $free}]]

# CHANNELS AND BANDS
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  if {$previous ne ""} {
    puts [format "channel %s to %s: %.2f um" [$previous getName] [$inst getName] \
      [expr {double([$box xMin] - [[$previous getBBox] xMax]) / $dbu}]]
  }
  set previous $inst
}
set first [[lindex $partitions 0] getBBox]
set last [[lindex $partitions end] getBBox]
puts [format "west margin: %.2f um, east margin: %.2f um" \
  [expr {double([$first xMin] - [$core xMin]) / $dbu}] [expr {double([$core xMax] - [$last xMax]) / $dbu}]]
puts [format "south band: %.2f um, north band: %.2f um" \
  [expr {double([$first yMin] - [$core yMin]) / $dbu}] [expr {double([$core yMax] - [$first yMax]) / $dbu}]]
}

if {$failures} {
  puts "LEVEL FIGURES FAIL: $failures item(s)"
  exit 1
}
puts "LEVEL FIGURES DONE"
