# TRUNK RULE BACK
# The global-route hook took the rule off these nets and kept their names.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set names [odb::dbStringProperty_find $block trunk_nets]
if {$names eq "NULL" || [llength [$names getValue]] == 0} {
  utl::error FLW 986 "no trunk nets named on the block"
}
foreach name [$names getValue] {
  [$block findNet $name] setNonDefaultRule $trunk_rule
}
puts "trunk rule: back on [llength [$names getValue]] nets"
