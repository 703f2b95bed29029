# Every signal pin of the top goes back to the position of the committed pin
# orders, which the neighbours build against, before the pin placer runs on
# whatever is left. A pin of the block that no file names stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# COMMITTED POSITIONS
set placed {}
foreach file $::env(TOP_PIN_FILES) {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} continue
    lassign [split $line ,] edge position name direction layer width depth
    if {[$block findBTerm $name] eq "NULL"} {
      puts "\[ERROR FLW-981\] $file names $name, which the block does not have"
      exit 1
    }
    switch $edge {
      north { set location [list $position [expr {$die_height - $depth / 2.0}]]; set size [list $width $depth] }
      south { set location [list $position [expr {$depth / 2.0}]]; set size [list $width $depth] }
      west { set location [list [expr {$depth / 2.0}] $position]; set size [list $depth $width] }
      east { set location [list [expr {$die_width - $depth / 2.0}] $position]; set size [list $depth $width] }
      default {
        puts "\[ERROR FLW-982\] $file has a pin on edge $edge"
        exit 1
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed $name
  }
  close $stream
}

# UNNAMED PINS
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  puts "\[ERROR FLW-983\] no committed position for [llength $missing] pins: [lrange $missing 0 9]"
  exit 1
}
puts "pin positions: [llength $placed] pins from [llength $::env(TOP_PIN_FILES)] files"
