set db [ord::get_db]
set block [ord::get_db_block]
set fanout 8
set strengths {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# leaves, one level up, higher

# CELL KINDS
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return buffer }
  if {[string match sg13g2_inv_* $master]} { return inverter }
  return ""
}

proc cell_input {inst} { $inst findITerm A }
proc cell_output {inst} { $inst findITerm [expr {[tree_cell $inst] eq "buffer" ? "X" : "Y"}] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# ROOT
# Each RESET_B pin is followed back through buffers and inverters; the net
# where that stops for the most pins is the synchronizer output.
set roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [tree_cell [$driver getInst]] eq ""} break
    set net [[cell_input [$driver getInst]] getNet]
  }
  dict incr roots [$net getName]
}
set root_name ""
set most 0
dict for {name count} $roots {
  if {$count > $most} {
    set root_name $name
    set most $count
  }
}
set root [$block findNet $root_name]

# OLD BUFFERING
# The loads are gathered through the buffers and inverters under the root,
# with the polarity that each one sees, and those cells are taken out.
set loads {}
set inverse {}
set cells {}
set pending [list [list $root 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [tree_cell $inst]
    if {$kind ne "" && [[cell_input $inst] getNet] eq $net} {
      lappend cells $inst
      set out [[cell_output $inst] getNet]
      if {$out ne "NULL"} {
        lappend pending [list $out [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    } elseif {$inverted} {
      lappend inverse $iterm
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm [concat $loads $inverse] {
  $iterm disconnect
}
foreach inst $cells {
  set out [[cell_output $inst] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL" && $out ne $root && [llength [$out getBTerms]] == 0} {
    odb::dbNet_destroy $out
  }
}

# Loads that took the reset inverted share one inverter, which joins the
# tree as a load of its own.
if {[llength $inverse]} {
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] reset_tree_inverse]
  set net [odb::dbNet_create $block reset_tree_inverse_output]
  [$inverter findITerm Y] connect $net
  foreach iterm $inverse {
    $iterm connect $net
  }
  set box [[[lindex $inverse 0] getInst] getBBox]
  $inverter setLocation [$box xMin] [$box yMin]
  $inverter setPlacementStatus PLACED
  lappend loads [$inverter findITerm A]
}

# PARTITION ROWS
# A group centre over a partition moves to the band that holds most of its
# loads, at the partition edge, so the buffer lands in that band's rows.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set ::reset_partitions $partitions
proc band_location {x y ys} {
  foreach box $::reset_partitions {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set above 0
      foreach value $ys {
        if {$value >= [$box yMax]} {
          incr above
        }
      }
      set y [expr {2 * $above >= [llength $ys] ? [$box yMax] + 2000 : [$box yMin] - 6000}]
    }
  }
  return [list $x $y]
}

# NEW TREE
# Groups are cut in half along their longer side, but a group with loads on
# both sides of the partition row is cut between the bands first, so that no
# buffer drives a wire across a partition.
set ::reset_row_bottom [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set ::reset_row_top [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
proc split_groups {items fanout} {
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $items]
  }
  set north {}
  set south {}
  foreach item $items {
    if {[lindex $item 2] >= $::reset_row_top} {
      lappend north $item
    } elseif {[lindex $item 2] <= $::reset_row_bottom} {
      lappend south $item
    }
  }
  if {[llength $north] && [llength $south] && [llength $north] + [llength $south] == [llength $items]} {
    return [concat [split_groups $north $fanout] [split_groups $south $fanout]]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set cut [expr {$groups / 2 * $fanout}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [split_groups [lrange $sorted $cut end] $fanout]]
}

set items {}
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set made 0
while {[llength $items] > $fanout} {
  set next {}
  foreach group [split_groups $items $fanout] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [band_location $x $y $ys] x y
    set name "reset_tree_${level}_[incr made]"
    set buffer_master [$db findMaster [lindex $strengths [expr {min($level, 2)}]]]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_output]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $root
}
global_connect
set ::reset_tree_root $root_name
puts "top_reset_tree: [llength $loads] loads of $root_name ([llength $inverse] through an inverter) in $level levels of $made buffers, [llength $cells] old cells taken out"

# HOLD
# Once repair has added repeaters on the long upper wires, the tree and its
# root are marked dont_touch so that setup repair cannot rebuild it.
proc hold_reset_tree {} {
  set block [ord::get_db_block]
  set root [$block findNet $::reset_tree_root]
  set pending [list $root]
  set held 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_cell $inst] eq "buffer"} {
        $inst setDoNotTouch 1
        incr held
        lappend pending [[cell_output $inst] getNet]
      }
    }
  }
  puts "top_reset_tree: $held buffers held"
}
