foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. flow scripts antennas.tcl]
set cell_areas [lef_antenna_areas $::env(LEF_FILES)]

proc cell_area {iterm kind} {
  upvar #0 cell_areas cell_areas
  set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
  return [expr {[dict exists $cell_areas $key] ? [dict get $cell_areas $key] : 0.0}]
}

# SHAPES OF A NET
# Each shape is {layer x0 y0 x1 y1 group}, and the boxes of one via share a
# group. The router's patches are left out, because the decoder gives them
# only through reference arguments that Tcl cannot pass. They lie on wires
# and vias already counted and add under a tenth of a square micron each.
proc net_shapes {net} {
  set shapes {}
  set group 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point ""
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set width [[$decoder getRule] getWidth]
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set next [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$point ne ""} {
          set half [expr {$width / 2}]
          lassign $point x0 y0
          lassign $next x1 y1
          lappend shapes [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [incr group]]
        }
        set point $next
      } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        incr group
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
    }
  }
  return $shapes
}

# Area in um2 covered by boxes {x0 y0 x1 y1}, overlaps counted once.
proc union_area {boxes} {
  upvar #0 dbu dbu
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
      list [lindex $box 1] [lindex $box 3]
    }]]
    set length 0
    set top ""
    foreach span $spans {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr length [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr length [expr {$high - $top}]
        set top $high
      }
    }
    set area [expr {$area + double($right - $left) * $length}]
  }
  return [expr {$area / $dbu / $dbu}]
}

# Pieces of metal that hang together while one layer is made: the shapes of
# that layer and those below it, joined where they touch on a layer or
# belong to one via or terminal.
proc pieces {items last} {
  set kept [lmap item $items {
    if {[[lindex $item 0] getNumber] > $last} continue
    set item
  }]
  set count [llength $kept]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $kept $index] layer x0 y0 x1 y1 group
    for {set other 0} {$other < $index} {incr other} {
      lassign [lindex $kept $other] other_layer ox0 oy0 ox1 oy1 other_group
      if {$group eq $other_group ||
          ($layer eq $other_layer && $x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1)} {
        set root $index
        while {$parent($root) != $root} { set root $parent($root) }
        set other_root $other
        while {$parent($other_root) != $other_root} { set other_root $parent($other_root) }
        set parent($root) $other_root
      }
    }
  }
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set root $index
    while {$parent($root) != $root} { set root $parent($root) }
    dict lappend pieces $root [lindex $kept $index]
  }
  return [dict values $pieces]
}

# PIN ANTENNA DATA
# For each layer from the pin's own upwards, the metal, cut, gate and
# diffusion that reach the pin while that layer is made, gate and diffusion
# given at each layer where they grow. The router often closes a pin's route
# through a higher layer, and until then the gates and drivers behind the pin
# are not joined to it, which is what a check at the top must see.
set metal1 [[$tech findLayer Metal1] getNumber]
set layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] <= $metal1} continue
  set layer
}]

set antennas {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue

  set items [net_shapes $net]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [$box getTechLayer]
      lappend items [list $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
    }
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend items [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell[llength $cells]]
    lappend cells $iterm
  }

  set metal_lines {}
  set diff_lines {}
  set gate_lines {}
  set gate_before 0.0
  set diff_before 0.0
  foreach layer $layers {
    if {[$layer getNumber] < [$pin_layer getNumber]} continue
    set reached {}
    foreach piece [pieces $items [$layer getNumber]] {
      if {[lsearch -exact -index 5 $piece pin] >= 0} {
        set reached $piece
      }
    }

    set area [union_area [lmap shape $reached {
      if {[lindex $shape 0] ne $layer} continue
      lrange $shape 1 4
    }]]
    if {$area > 0} {
      set kind [expr {[$layer getType] eq "CUT" ? "ANTENNAPARTIALCUTAREA" : "ANTENNAPARTIALMETALAREA"}]
      lappend metal_lines [format "%s %.4f LAYER %s" $kind $area [$layer getName]]
    }
    if {[$layer getType] eq "CUT"} continue

    set gate 0.0
    set diff 0.0
    foreach shape $reached {
      if {![regexp {^cell(\d+)$} [lindex $shape 5] -> index]} continue
      set iterm [lindex $cells $index]
      if {[$iterm isInputSignal]} {
        set gate [expr {$gate + [cell_area $iterm gate]}]
      }
      set diff [expr {$diff + [cell_area $iterm diff]}]
    }
    if {$diff > $diff_before} {
      lappend diff_lines [format "ANTENNADIFFAREA %.4f LAYER %s" $diff [$layer getName]]
      set diff_before $diff
    }
    if {$gate > $gate_before && [$bterm getIoType] eq "INPUT"} {
      lappend gate_lines [format "ANTENNAGATEAREA %.4f LAYER %s" $gate [$layer getName]]
      set gate_before $gate
    }
  }
  set lines [concat $metal_lines $diff_lines]
  if {[llength $gate_lines]} {
    lappend lines "ANTENNAMODEL OXIDE1" {*}$gate_lines
  }
  dict set antennas [$bterm getName] $lines
}

# ABSTRACT
# The generated LEF is copied with each pin's antenna statements replaced by
# those above, ahead of its PORT.
set input [open $::env(ABSTRACT_LEF)]
set output [open $::env(ABSTRACT_OUT) w]
set pin ""
while {[gets $input line] >= 0} {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$pin ne "" && [regexp {^\s*ANTENNA} $line]} continue
  if {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
    if {[dict exists $antennas $pin]} {
      foreach statement [dict get $antennas $pin] {
        puts $output "    $statement ;"
      }
    }
    set pin ""
  }
  puts $output $line
}
close $input
close $output

# READ BACK
read_lef $::env(ABSTRACT_OUT)
set master [[ord::get_db] findMaster [$block getName]]
set expected 0
set modelled 0
dict for {pin lines} $antennas {
  if {"ANTENNAMODEL OXIDE1" in $lines} {
    incr expected
    incr modelled [[$master findMTerm $pin] hasDefaultAntennaModel]
  }
}
set statements [llength [concat {*}[dict values $antennas]]]
puts "abstract antennas: $statements statements on [dict size $antennas] pins, $modelled of $expected gate models read back"
if {$expected == 0 || $modelled != $expected} {
  puts "ABSTRACT ANTENNAS FAIL: $modelled of $expected inputs of [$master getName] read back with a gate area"
  exit 1
}
