# The same hook serves both sides of global routing, and routes tell which.
set block [ord::get_db_block]

if {![grt::have_routes]} {
  # LAYER ADJUSTMENTS
  # The bands carry the long buses on Metal3 and Metal5. At 0.5 and 0.15
  # there, 2071 gcell edges of the north band came out over the derated
  # capacity, all with free tracks, so both are eased for the top. One Metal2
  # edge stayed a track over at 0.65.
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment Metal2 0.6
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal5 0.0

  # PARTITION DIODES
  # The abstract that the top was placed with has no antenna values, so the
  # router cannot see the gates behind the partition pins. Every partition
  # input gets a diode just outside its pin, and every gate that a partition
  # output drives gets one beside it.
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "hcm_partition"} continue
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set places {}
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$outline yMin] > [$outline yMax] - [$pin yMax]} {
          set y [expr {[$outline yMax] + 2 * $dbu}]
        } else {
          set y [expr {[$outline yMin] - 6 * $dbu}]
        }
        lappend places [list [$pin xMin] $y]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "hcm_partition"} {
            lappend places [[$load getInst] getLocation]
          }
        }
      }
      foreach place $places {
        set inst [odb::dbInst_create $block $diode "partition_diode_[incr count]"]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
      }
    }
  }
  global_connect
  detailed_placement
  puts "partition diodes: $count"
  return
}

# ANTENNAS
# A ratio margin of 30% leaves room for what detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
