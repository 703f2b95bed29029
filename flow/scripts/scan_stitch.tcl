set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chains 4

source [file join [file dirname [info script]] scan_flops.tcl]

# CHAINS BY LOCATION
# The scan pins sit in the north centre gap, so each chain takes one sector
# of the half plane below it, west to east. It runs out through one half of
# its sector and back through the other, in 30 um bands swept in turn.
set band [expr {30 * $dbu}]
set origin_x [expr {([$die xMin] + [$die xMax]) / 2}]
set origin_y [$die yMax]
set placed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set angle [expr {atan2($origin_y - $y, $x - $origin_x)}]
  set radius [expr {hypot($x - $origin_x, $origin_y - $y)}]
  lappend placed [list $flop $angle $radius]
}
set placed [lsort -real -decreasing -index 1 $placed]

set orders {}
set total [llength $placed]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set sector [lrange $placed $first $last]
  set half [expr {[llength $sector] / 2}]
  set order {}
  foreach part [list [lrange $sector 0 [expr {$half - 1}]] [lrange $sector $half end]] direction {-increasing -decreasing} {
    set bands {}
    foreach item $part {
      dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
    }
    set sweep -decreasing
    foreach key [lsort -integer $direction [dict keys $bands]] {
      foreach item [lsort -real $sweep -index 1 [dict get $bands $key]] {
        lappend order [lindex $item 0]
      }
      set sweep [expr {$sweep eq "-decreasing" ? "-increasing" : "-decreasing"}]
    }
  }
  if {[lindex $order end] in $first_stages} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
}

# STITCH
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop [lindex $orders $chain] {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[incr stitched]"]
      $q connect $net
    }
  }

  # The RTL ties scan_out low. Its tie cell, and the buffer behind it, go
  # once the port is moved onto the last flop of the chain.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

set lengths [lmap order $orders {llength $order}]
puts "scan_stitch: [llength $flops] scan flops in chains of $lengths, [llength $first_stages] synchronizer first stage(s) kept off the chain ends"
