# The same hook runs before global placement and before repair, and the
# diodes tell which.
set block [ord::get_db_block]
set diodes [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] pin_diode_*]

# The tree builder takes every load of a clock net for a sink, so the diode
# of a clock pin stays off its net until global routing.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}

if {[llength $diodes]} {
  # BACK ONTO THE PIN NETS
  # Port buffering moves every load of an input net behind its new buffer,
  # the diode included, so each diode goes back to the net of its pin.
  set moved 0
  foreach name $diodes {
    set inst [$block findInst $name]
    set pin [[odb::dbStringProperty_find $inst pin] getValue]
    if {$pin in $clock_pins} continue
    set pin_net [[$block findBTerm $pin] getNet]
    set diode_pin [$inst findITerm A]
    if {[$diode_pin getNet] ne $pin_net} {
      $diode_pin disconnect
      $diode_pin connect $pin_net
      incr moved
    }
  }
  puts "pin diodes: [llength $diodes], $moved moved back from port buffers"
  return
}

# INPUTS WITH A LOAD INSIDE
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [list [[$bterm getBBox] xMin] $bterm]
      break
    }
  }
}

# PLACEMENT
# Pins are taken west to east, and each gets the free site nearest to it
# within 40 um, in any row.
source [file join [file dirname [info script]] antennas.tcl]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    lappend taken [$inst getBBox]
  }
}

set placed {}
set farthest 0
foreach pair [lsort -integer -index 0 $inputs] {
  set bterm [lindex $pair 1]
  set pin_box [$bterm getBBox]
  set site [nearest_free_site $block $diode [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $taken [expr {40 * $dbu}]]
  if {$site eq ""} {
    utl::error FLW 930 "no free site for a diode within 40 um of pin [$bterm getName]"
  }
  lassign $site distance x y orient
  set inst [odb::dbInst_create $block $diode "pin_diode_[expr {[llength $placed] + 1}]"]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbStringProperty_create $inst pin [$bterm getName]
  if {[$bterm getName] ni $clock_pins} {
    [$inst findITerm A] connect [$bterm getNet]
  }
  lappend taken [$inst getBBox]
  lappend placed $inst
  set farthest [expr {max($farthest, $distance)}]
}
global_connect

# PIN GAP BLOCKAGES
# Fixed cells may not lie under the partial blockages that hold the pin gaps
# to half density, so the rows of the diodes are cut out of them.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set low ""
  set high ""
  foreach inst $placed {
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] ||
        [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    set low [expr {$low eq "" ? [$cell yMin] : min($low, [$cell yMin])}]
    set high [expr {$high eq "" ? [$cell yMax] : max($high, [$cell yMax])}]
  }
  if {$low eq ""} continue
  set density [$blockage getMaxDensity]
  set parts {}
  if {$low > [$box yMin]} {
    lappend parts [list [$box yMin] $low]
  }
  if {$high < [$box yMax]} {
    lappend parts [list $high [$box yMax]]
  }
  foreach part $parts {
    set kept [odb::dbBlockage_create $block [$box xMin] [lindex $part 0] [$box xMax] [lindex $part 1]]
    $kept setMaxDensity $density
  }
  odb::dbBlockage_destroy $blockage
}

puts [format "pin diodes: %d placed, farthest %.2f um from its pin" [llength $placed] [expr {$farthest / double($dbu)}]]
