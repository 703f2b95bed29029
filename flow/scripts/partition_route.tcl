# The same hook runs before and after global routing, and routes tell which.
set block [ord::get_db_block]

if {![grt::have_routes]} {
  # LAYER ADJUSTMENTS
  # Metal2 gets 0.60 in place of 0.65. At 0.65 one gcell edge at the south-east
  # corner of the table, where its read data turns east, stayed one track over
  # the derated capacity, while Metal2 as a whole is a quarter used.
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment Metal2 0.60

  # PORT DIODES
  # The partition's abstract carries no antenna values, so the top cannot see
  # its wires charging the gates behind our input pins. Each input gets a
  # diode beside the load nearest its pin.
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$bterm getBBox]
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $iterm
        set best $distance
      }
    }
    if {$nearest eq ""} continue
    set inst [odb::dbInst_create $block $diode "port_diode_[incr count]"]
    $inst setLocation {*}[[$nearest getInst] getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
  global_connect
  detailed_placement
  puts "port diodes: $count"
  return
}

# ANTENNAS
# A ratio margin of 30% leaves room for what detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
