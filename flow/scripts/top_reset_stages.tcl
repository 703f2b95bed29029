# RESET STAGES BESIDE THEIR PARTITIONS
# Each partition's reset comes from a stage register of the top and its
# scan-mode bypass multiplexer. Their inputs (the synchronizer output, the
# clock and scan_mode) each arrive on a tree of their own, but the output is a
# single wire to the partition's rst_n pin, and the placer leaves the pair
# near the synchronizer, up to 2.5 mm away. The pair is moved to just outside
# the pin, so that the partition's outside share (Sambava-HCM partition port
# budgets, section Function mode) holds; the legalizer then finds rows there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {4 * $dbu}]

for {set p 0} {$p < 4} {incr p} {
  set partition [$block findInst u_partition$p]
  if {$partition eq "NULL"} {
    utl::error FLW 950 "u_partition$p not found"
  }
  set pin [$partition findITerm rst_n]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 951 "u_partition$p/rst_n has no shape"
  }
  set box [$partition getBBox]
  set y [expr {$pin_y >= [$box yMax] - $dbu ? [$box yMax] + $gap : [$box yMin] - $gap}]

  # The database keeps the escapes of the netlist names.
  set flops {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string match "g_reset\\\[$p\\\].u_stage.stage*" $plain] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    utl::error FLW 952 "found [llength $flops] stage registers for u_partition$p"
  }
  set flop [lindex $flops 0]
  set stage_net [[$flop findITerm Q] getNet]

  # The bypass multiplexer is the stage register's one load besides the scan
  # input of the next register in its chain. Timing-driven placement may have
  # put buffers between the two, and they move with the pair.
  set loads {}
  set buffers {}
  set nets [list $stage_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $inst
      }
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 953 "the stage register of u_partition$p has [llength $loads] functional loads, not one"
  }
  set mux [lindex $loads 0]

  # The tie cell on the register's D input moves with it.
  set moved [list $mux {*}$buffers $flop]
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend moved [$iterm getInst]
    }
  }

  set x $pin_x
  foreach inst $moved {
    set height [[$inst getMaster] getHeight]
    set place_y [expr {$y > [$box yMax] ? $y : $y - $height}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $place_y
    $inst setPlacementStatus PLACED
    puts [format "reset stage u_partition%d: %s at (%.2f, %.2f)" $p [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($place_y) / $dbu}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + $dbu}]
  }
}
