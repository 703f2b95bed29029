set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# CENTRE GAPS FROM THE BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set gap_x0 [expr {max([[lindex $banks 0] xMax], [[lindex $banks 1] xMax]) / double($dbu)}]
set gap_x1 [expr {min([[lindex $banks 2] xMin], [[lindex $banks 3] xMin]) / double($dbu)}]
set gap_centre [expr {($gap_x0 + $gap_x1) / 2}]

# PIN ORDER
# The order is fixed by name, west to east, and is the same for every copy of
# the partition. Buses run from bit 0 upwards.
proc port_group {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set north {}
foreach pattern {
  ind_u_valid ind_u_data* ind_u_ready
  rst_n scan_mode scan_en scan_in* clk scan_out*
  col_valid col_data* col_ready time_epoch*
  ind_v_valid ind_v_data* ind_v_ready
} {
  lappend north {*}[port_group $block $pattern]
}
set south {}
foreach pattern {res_valid res_data* res_ready} {
  lappend south {*}[port_group $block $pattern]
}

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set placed [llength [concat $north $south]]
if {$placed != $signals} {
  utl::error FLW 920 "pin order holds $placed of $signals signal ports"
}

# PLACEMENT
# Pins take every 0.48 um column of the gap, alternating between Metal2 and
# Metal4, so each layer keeps a free track between its pins.
set pitch 0.48
foreach side {north south} y [list $die_y1 $die_y0] {
  set names [set $side]
  set x [expr {$pitch * round(($gap_centre - $pitch * ([llength $names] - 1) / 2) / $pitch)}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}
