# PIN ORDER
# Every top signal pin with its edge, its position along that edge and its layer,
# edge by edge: the north edge faces the hit finder, the south edge the
# packer, the west edge the clock, reset and scan pins.
read_db $::env(PIN_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    puts "PIN ORDER FAIL: [$bterm getName] has [llength $pins] pin shapes"
    exit 1
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along $y
  } else {
    puts "PIN ORDER FAIL: [$bterm getName] is not on the die edge"
    exit 1
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $edge $along [$bterm getName] $direction $layer]
}

set file [open $::env(PIN_ORDER) w]
puts $file "edge,position_um,pin,direction,layer"
foreach edge {north south west east} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer
    puts $file [format "%s,%.3f,%s,%s,%s" $edge [expr {double($along) / $dbu}] $name $direction $layer]
  }
}
close $file
puts "PIN ORDER: [llength $rows] pins"
