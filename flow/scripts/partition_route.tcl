# The same hook runs before and after global routing, and routes tell which.
set block [ord::get_db_block]

if {![grt::have_routes]} {
  # LAYER ADJUSTMENTS
  # Metal2 gets 0.60 in place of 0.65. At 0.65 one gcell edge at the south-east
  # corner of the table, where its read data turns east, stayed one track over
  # the derated capacity, while Metal2 as a whole is a quarter used.
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment Metal2 0.60

  # PIN DIODES
  # A diode that repair took off the net of its pin goes back to it, and the
  # one beside the clock pin joins its net only now, behind the tree.
  set joined 0
  foreach inst [$block getInsts] {
    set pin [odb::dbStringProperty_find $inst pin]
    if {$pin eq "NULL"} continue
    set net [[$block findBTerm [$pin getValue]] getNet]
    set diode_pin [$inst findITerm A]
    if {[$diode_pin getNet] ne $net} {
      $diode_pin disconnect
      $diode_pin connect $net
      incr joined
    }
  }
  puts "pin diodes: $joined joined their pin nets"
  return
}

# ANTENNAS
# A ratio margin of 30% leaves room for what detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
