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
  source $::env(TOP_TRUNK_ROUTING)
  source $::env(TOP_HOLD_REPAIR)

  # TRUNK RULE
  # The global router cannot fit the trunk's rule into the gaps between the
  # TopMetal2 straps and gave every trunk net Metal5 guides, so the rule is
  # taken off for global routing and put back before the detailed routes
  # (top_trunk_rule.tcl).
  set trunk_names {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend trunk_names [$net getName]
      $net setNonDefaultRule NULL
    }
  }
  odb::dbStringProperty_create $block trunk_nets [join $trunk_names]

  # PARTITION COVER
  # TopMetal2 over a partition carries the supply straps alone, so that no
  # top signal or trunk run lies over a partition that its own sign-off never
  # saw. The partition abstract already blocks the layers below.
  set tech [[ord::get_db] getTech]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hcm_partition"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer TopMetal2] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return
}

# PARTITION ANTENNA DATA
# The database holds the partition as the placement views drew it, without
# antenna data, so its pins take the figures of the routed abstract here.
# The checker then sees the gates behind each partition input, the diode
# beside it and the drivers behind each output, each from the layer where
# it joins the pin.
set db [ord::get_db]
set tech [$db getTech]
set partition [$db findMaster hcm_partition]
set abstract [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */hcm_partition.lef]
set pin_data {}
set file [open $abstract]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*(ANTENNA\w+AREA)\s+(\S+)\s+LAYER\s+(\S+)} $line -> key value layer]} {
    dict lappend pin_data $pin [list $key $value $layer]
  }
}
close $file
set modelled [lsearch -all [lmap mterm [$partition getMTerms] {$mterm hasDefaultAntennaModel}] 1]
if {[llength $modelled]} {
  puts "partition antenna data: read with the views"
} else {
  dict for {pin entries} $pin_data {
    set mterm [$partition findMTerm $pin]
    foreach entry $entries {
      lassign $entry key value layer
      set layer [$tech findLayer $layer]
      switch -- $key {
        ANTENNAPARTIALMETALAREA { $mterm addPartialMetalAreaEntry $value $layer }
        ANTENNAPARTIALCUTAREA { $mterm addPartialCutAreaEntry $value $layer }
        ANTENNADIFFAREA { $mterm addDiffAreaEntry $value $layer }
        ANTENNAGATEAREA {
          if {![$mterm hasDefaultAntennaModel]} {
            $mterm createDefaultAntennaModel
          }
          [$mterm getDefaultAntennaModel] addGateAreaEntry $value $layer
        }
      }
    }
  }
  puts "partition antenna data: [dict size $pin_data] pins from $abstract"
}

# DIODES BEHIND PARTITION OUTPUTS
# The checker leaves out the partition's own metal below the layer where its
# driver joins the pin. Where that metal alone takes the gates at the top
# past 30% of the cumulative limit, the margin that antenna repair keeps,
# each gate gets a diode on the nearest free site, fixed before the
# legalizer runs. Every other partition net is left to antenna repair. This
# waits for the routes because the repair after global routing often puts a
# hold buffer between a partition output and its station register.
source [file join [file dirname [info script]] antennas.tcl]
set cell_areas [lef_antenna_areas $::env(SC_LEF)]
set dbu [$block getDbUnitsPerMicron]
set diode [$db findMaster sg13g2_antennanp]
set limit [[[$tech findLayer Metal2] getDefaultAntennaRule] getCAR]
set needed {}
set worst {0 ""}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hcm_partition"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![dict exists $pin_data $pin]} continue
    set joined ""
    foreach entry [dict get $pin_data $pin] {
      lassign $entry key value layer
      if {$key eq "ANTENNADIFFAREA" && $joined eq ""} {
        set joined [[$tech findLayer $layer] getNumber]
      }
    }
    set metal 0.0
    foreach entry [dict get $pin_data $pin] {
      lassign $entry key value layer
      if {$key eq "ANTENNAPARTIALMETALAREA" && ($joined eq "" || [[$tech findLayer $layer] getNumber] < $joined)} {
        set metal [expr {$metal + $value}]
      }
    }
    set gates {}
    set gate_area 0.0
    foreach load [$net getITerms] {
      set key [list [[[$load getInst] getMaster] getName] [[$load getMTerm] getName] gate]
      if {![$load isInputSignal] || ![dict exists $cell_areas $key]} continue
      lappend gates $load
      set gate_area [expr {$gate_area + [dict get $cell_areas $key]}]
    }
    if {$gate_area == 0} continue
    set ratio [expr {$metal / $gate_area}]
    if {$ratio > [lindex $worst 0]} {
      set worst [list $ratio "[$inst getName]/$pin"]
    }
    if {$ratio > 0.3 * $limit} {
      lappend needed {*}$gates
    }
  }
}

if {[llength $needed]} {
  set taken [lmap inst [$block getInsts] {$inst getBBox}]
  global_route -start_incremental
  foreach gate $needed {
    set box [$gate getBBox]
    set site [nearest_free_site $block $diode [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $taken [expr {40 * $dbu}]]
    if {$site eq ""} {
      utl::error FLW 970 "no free site for a diode within 40 um of [[$gate getInst] getName]"
    }
    lassign $site distance x y orient
    set cell [odb::dbInst_create $block $diode "partition_diode_[expr {[lsearch $needed $gate] + 1}]"]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    [$cell findITerm A] connect [$gate getNet]
    lappend taken [$cell getBBox]
  }
  global_connect
  detailed_placement
  global_route -end_incremental
}
puts [format "partition diodes: %d, largest share of partition metal %.1f (%s)" [llength $needed] {*}$worst]

# ANTENNAS
# A ratio margin of 30% leaves room for what detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
