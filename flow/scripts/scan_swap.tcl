# SCAN FLOP SWAP
# The scan twins have two more pins, so odb cannot swap the master in place.
# Each flop is rebuilt under its own name with its nets moved over by pin
# name, and SCE joins scan_en. SCD stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set name [$flop getName]
  set scan_master [$db findMaster [dict get $twins [[$flop getMaster] getName]]]
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$flop getLocation]
  set status [$flop getPlacementStatus]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
}

puts "scan_swap: [llength $flops] flops swapped for scan flops"
