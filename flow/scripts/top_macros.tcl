# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hcm_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
set names [lsort -dictionary [dict keys $partitions]]
if {[llength $names] != 4} {
  utl::error FLW 901 "expected four hcm_partition instances, found [llength $names]"
}
set master [[dict get $partitions [lindex $names 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# ROW
# The row starts at the west core edge on the 0.48 um column pitch, and the
# partition pitch is a whole number of columns, so every copy has its pins on
# the top's tracks and the channels come out at 30 um or just under.
set x0 [expr {0.48 * ceil($core_x0 / 0.48 - 1e-6)}]
set pitch [expr {0.48 * floor(($core_x1 - $x0 - $width) / 3 / 0.48 + 1e-6)}]
set channel [expr {$pitch - $width}]
set y [expr {0.42 * round(($core_y0 + $core_y1 - $height) / 2 / 0.42)}]
puts [format "partition outline %.2f x %.2f um, channels %.2f um, bands %.2f and %.2f um" \
  $width $height $channel [expr {$y - $core_y0}] [expr {$core_y1 - $y - $height}]]
if {$channel < 0 || $channel > 30.0} {
  utl::error FLW 902 "channel of $channel um, outside 0 to 30 um"
}

foreach name $names {
  set x [expr {$x0 + [lsearch -exact $names $name] * $pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [dict get $partitions $name] setPlacementStatus LOCKED
}

# BLOCKAGES
# The top's cells stay out of the partitions, and the channels get only the
# buffers of nets that cross them, so they are blocked softly.
set previous ""
foreach name $names {
  set box [[dict get $partitions $name] getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list $lx $ly $ux $uy]
  if {$previous ne ""} {
    create_blockage -region [list $previous $ly $lx $uy] -soft
  }
  set previous $ux
}

# STATION REGIONS
# Each north station sits above its partition's pin gap and each south
# station below it, so that the partition's own port budgets are spent on
# short wires and the long runs stay between the top's registers.
foreach name $names {
  set index [lsearch -exact $names $name]
  set box [[dict get $partitions $name] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {round(200 * $dbu)}]
  foreach {side module lower upper} [list \
      north g_north [$box yMax] [$core yMax] \
      south g_south [$core yMin] [$box yMin]] {
    set region [odb::dbRegion_create $block ${side}_station$index]
    odb::dbBox_create $region [expr {$centre - $half}] $lower [expr {$centre + $half}] $upper
    set group [odb::dbGroup_create $region ${side}_station$index]
    # Instance names keep the netlist's escapes, as in g_north\[0\].u_station.
    set prefix "${module}\\\[$index\\\].u_station."
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
      }
    }
    puts "region ${side}_station$index holds [llength [$group getInsts]] cells"
  }
}
