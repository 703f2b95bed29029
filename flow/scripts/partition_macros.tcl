set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACROS BY MASTER AND HIERARCHY
# Banks 0 and 1 hold the U plane and banks 2 and 3 the V plane.
set table {}
set u_banks {}
set v_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend table $inst
  } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    if {![regexp {g_bank\\?\[([0-3])\\?\]} [$inst getName] -> bank]} {
      utl::error FLW 910 "bank macro [$inst getName] is outside g_bank\[0..3\]"
    }
    if {$bank < 2} {
      lappend u_banks [list $bank $inst]
    } else {
      lappend v_banks [list $bank $inst]
    }
  }
}
if {[llength $table] != 1 || [llength $u_banks] != 2 || [llength $v_banks] != 2} {
  utl::error FLW 911 "expected one table and two banks a plane, found [llength $table], [llength $u_banks] and [llength $v_banks]"
}
set table [lindex $table 0]
set u_banks [lmap pair [lsort -integer -index 0 $u_banks] {lindex $pair 1}]
set v_banks [lmap pair [lsort -integer -index 0 $v_banks] {lindex $pair 1}]

set bank_master [[lindex $u_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]

# BANK ROWS
# Each pair is centred on the core and split by the 100 um gap that carries the
# partition pins. Mirrored, the V banks face their pins north like the U banks
# face theirs south, towards the logic.
set gap 100.0
set centre [expr {($core_x0 + $core_x1) / 2}]
set west_x [expr {0.48 * round(($centre - $gap / 2 - $bank_width) / 0.48)}]
set east_x [expr {0.48 * round(($centre + $gap / 2) / 0.48)}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0

place_macro -macro_name [[lindex $u_banks 0] getName] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [[lindex $u_banks 1] getName] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [[lindex $v_banks 0] getName] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [[lindex $v_banks 1] getName] -location [list $east_x $south_y] -orientation MX

# TABLE
# The table sits in the middle band with its pins facing south, but flush with
# the west core edge. Signals cannot cross it below Metal5, and each lane
# reads both the U banks above and the V banks below, so the lanes need the
# open channel that this leaves east of the centre gap. With the table in the
# middle the placer split the lanes across it.
set free_y0 [expr {$south_y + $bank_height}]
set free_y1 $north_y
set table_y [expr {$core_y0 + 3.78 * round((($free_y0 + $free_y1 - $table_height) / 2 - $core_y0) / 3.78)}]
place_macro -macro_name [$table getName] -location [list $core_x0 $table_y] -orientation R0

# HALOS AND KEEP-OUTS
# Every macro keeps 10 um clear above and below, for its pin escapes, and 5 um
# at its ends. The halos also go in as hard placement blockages, because the
# global placer reads blockages and not halos.
set halo_x 5.0
set halo_y 10.0
foreach inst [concat $u_banks $v_banks [list $table]] {
  set dx [expr {round($halo_x * $dbu)}]
  set dy [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $dx $dy $dx $dy
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $halo_x)}]
  set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $halo_y)}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $halo_x)}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $halo_y)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# PIN GAPS
# About 140 pins escape through the north gap and 66 through the south one,
# so cells there are held to half density to leave room for their wires.
set gap_x0 [expr {[[[lindex $u_banks 0] getBBox] xMax] / double($dbu) + $halo_x}]
set gap_x1 [expr {[[[lindex $u_banks 1] getBBox] xMin] / double($dbu) - $halo_x}]
create_blockage -region [list $gap_x0 [expr {$north_y - $halo_y}] $gap_x1 $core_y1] -max_density 50
create_blockage -region [list $gap_x0 $core_y0 $gap_x1 [expr {$south_y + $bank_height + $halo_y}]] -max_density 50
