set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chains 4
set column [expr {20 * $dbu}]

source [file join [file dirname [info script]] scan_flops.tcl]

# FIRST PARTITION
set first_partition [$block findInst u_partition0]
if {$first_partition eq "NULL"} {
  utl::error FLW 941 "u_partition0 not found"
}
set middle [expr {([[$first_partition getBBox] yMin] + [[$first_partition getBBox] yMax]) / 2}]

# ORDER BY LOCATION
# The scan inputs enter on the west edge. The order runs east along the south
# band, back west along the north band and ends near the scan pins of
# u_partition0, each band swept in 20 um columns. Every chain takes each
# fourth flop of that order, so each one covers the whole strip.
set width [$die dx]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  if {$y < $middle} {
    set bin [expr {$x / $column}]
    set along [expr {$bin % 2 ? -$y : $y}]
  } else {
    set bin [expr {($width + $width - $x) / $column}]
    set along [expr {$bin % 2 ? $y : -$y}]
  }
  lappend keyed [list $flop $bin $along]
}
set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

# STITCH
# Each scan input reaches u_partition0 straight in the RTL. The top's chain
# is put between them.
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  for {set i $chain} {$i < [llength $ordered]} {incr i $chains} {
    lappend order [lindex $ordered $i]
  }
  if {[lindex $order end] in $first_stages} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set partition_in [$first_partition findITerm "scan_in\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  $partition_in disconnect
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "top_scan_chain${chain}_[incr stitched]"]
      $q connect $net
    }
  }
  $partition_in connect $net
  lappend lengths [llength $order]
}
puts "top_scan_stitch: [llength $flops] scan flops in chains of $lengths ahead of u_partition0"
