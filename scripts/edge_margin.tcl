# EDGE MARGINS
# For each edge of the die, the distance from the edge to the nearest placed
# instance (cells, fill and the partitions alike) and to the nearest shape of
# a supply net's special wiring. Signal pins and the wires that reach them are
# left out: they are meant to cross the margin.
#   EDGE_DATABASE  the final database of the level
#   EDGE_REPORT    the table written, one line per edge
read_db $::env(EDGE_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Distances from a box to the four edges, in database units.
proc gaps {box} {
  global die
  return [list \
    [expr {[$box xMin] - [$die xMin]}] \
    [expr {[$die xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$die yMax] - [$box yMax]}]]
}

set edges {west east south north}
foreach edge $edges {
  set near($edge,cell) {}
  set near($edge,supply) {}
}

proc keep {kind name box} {
  global edges near
  foreach edge $edges gap [gaps $box] {
    if {$near($edge,$kind) eq "" || $gap < [lindex $near($edge,$kind) 0]} {
      set near($edge,$kind) [list $gap $name]
    }
  }
}

set instances 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  keep cell [$inst getName] [$inst getBBox]
  incr instances
}
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      keep supply "[$net getName] $layer" $shape
      incr shapes
    }
  }
}
if {$instances == 0 || $shapes == 0} {
  puts "EDGE MARGIN FAIL: $instances placed instances and $shapes supply shapes in $::env(EDGE_DATABASE)"
  exit 1
}

set out [open $::env(EDGE_REPORT) w]
puts $out "# edge, nearest instance um, instance, nearest supply shape um, net and layer; written by [info script] from $::env(EDGE_DATABASE)"
foreach edge $edges {
  lassign $near($edge,cell) cell_gap cell_name
  lassign $near($edge,supply) supply_gap supply_name
  set line [format "%s,%.2f,%s,%.2f,%s" $edge [expr {$cell_gap / $dbu}] $cell_name \
    [expr {$supply_gap / $dbu}] $supply_name]
  puts $out $line
  puts "EDGE MARGIN $line"
}
close $out
puts "EDGE MARGIN: $instances instances and $shapes supply shapes read"
