# SCAN ENABLE TREE
# scan_en is held by case analysis in function mode, so port buffering skips
# it and repair_design buffers it only for the load on its driving cell. A net
# that still drives more than eight pins gets a tree here: the loads are cut
# across their longer extent into groups of eight, each group gets a buffer at
# its centre, and the buffers are grouped the same way until one is left
# behind the port.
set db [ord::get_db]
set block [ord::get_db_block]
set fanout 8
set port_net [[$block findBTerm scan_en] getNet]

proc split_loads {loads fanout} {
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set cut [expr {$groups / 2 * $fanout}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [split_loads [lrange $sorted $cut end] $fanout]]
}

# The pin's antenna diode stays on the port net and is no load of the tree.
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
}

set level 0
set count 0
while {[llength $loads] > 1} {
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set drivers {}
  foreach group [split_loads $loads $fanout] {
    set name "scan_en_tree_[incr count]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    set input [$buffer findITerm A]
    $input connect $port_net
    lappend drivers [list $input $x $y]
  }
  set loads $drivers
  incr level
}

global_connect
puts "scan_enable_tree: $count buffers in $level levels behind scan_en"
