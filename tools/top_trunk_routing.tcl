# TRUNK LAYERS
# laypnr keeps a net to its own layer range through global and detailed
# routing. The trunk nets carry the clock_trunk rule.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_names [$net getName]
  }
}
if {![llength $trunk_names]} {
  utl::error FLW 972 "no net carries the clock_trunk rule"
}
set_net_routing -layers TopMetal1-TopMetal2 [get_nets $trunk_names]
puts "trunk layers: [llength $trunk_names] nets on TopMetal1-TopMetal2"
