set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# The hook runs inside a procedure, so the procedures below find the
# repeater and its spacing as globals.
set ::trunk_repeater [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_step [expr {$::env(TOP_TRUNK_STEP) * $dbu}]
set ::trunk_nets {}

# Each repeater is centred on x in the row that holds y and kept there, so
# that the legalizer moves the band's cells out of its way and every tap
# stays where the balance of the trunk puts it.
proc place_trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_repeater $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set left [expr {max([$box xMin], min($x - [$::trunk_repeater getWidth] / 2, [$box xMax] - [$::trunk_repeater getWidth]))}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + round(($left - [$box xMin]) / double($site)) * $site}] [$box yMin]
      break
    }
  }
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Repeaters at equal spacing from x0 to x1, the last one on x1. Branches of
# equal length get the same number of stages, so the trunk stays balanced.
# Every net that a run drives along the band is a trunk net.
proc trunk_run {name input_net x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($::trunk_step))))}]
  set net $input_net
  for {set k 1} {$k <= $count} {incr k} {
    if {[lsearch -exact $::trunk_nets $net] < 0} {
      lappend ::trunk_nets $net
    }
    set x [expr {round($x0 + $k * ($x1 - $x0) / double($count))}]
    set net [place_trunk_buffer "clk_trunk_${name}_$k" $x $y $net]
  }
  return $net
}

# TAP POSITIONS
# The partition taps sit above each partition clock pin. The quarter taps are
# their midpoints in pairs and the centre tap the midpoint of those, so every
# branch below the centre has the same length.
set partition_x {}
for {set i 0} {$i < 4} {incr i} {
  set pin [[$block findInst u_partition$i] findITerm clk]
  lappend partition_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
}
set quarter_x [list [expr {([lindex $partition_x 0] + [lindex $partition_x 1]) / 2}] \
  [expr {([lindex $partition_x 2] + [lindex $partition_x 3]) / 2}]]
set centre_x [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2}]

set port_box [[$block findBTerm clk] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_x [expr {[$port_box xMax] + 10 * $dbu}]

# TRUNK
set root_net [place_trunk_buffer clk_trunk_root $port_x $trunk_y $clock_net]
set centre_net [trunk_run west $root_net $port_x $centre_x $trunk_y]
set tap_nets {}
for {set q 0} {$q < 2} {incr q} {
  set quarter_net [trunk_run quarter$q $centre_net $centre_x [lindex $quarter_x $q] $trunk_y]
  for {set side 0} {$side < 2} {incr side} {
    set i [expr {2 * $q + $side}]
    lappend tap_nets [trunk_run partition$i $quarter_net [lindex $quarter_x $q] [lindex $partition_x $i] $trunk_y]
  }
}

# TRUNK WIRES
# The trunk nets run on TopMetal2 along the band and drop on TopMetal1. At
# the minimum TopMetal2 width a 3 mm run has about 22 ohm against some
# 300 ohm of the repeater's drive, so the rule widens nothing. Its spacing
# keeps every other wire out of the 16 um gap between two supply straps, so
# the run lies between a VDD and a VSS strap over its whole length.
create_ndr -name clock_trunk -width {TopMetal1 1.64 TopMetal2 2.0} -spacing {TopMetal1 3.28 TopMetal2 5.0}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SINKS TO TAPS
# Each tap feeds two buffers: one drives the partition clock pin alone, the
# other the top's sinks nearest to that tap along the strip. The partition
# thus stays out of the tree builder's balance, and the two sides are evened
# out after the tree from the view's insertion.
set register_nets {}
for {set i 0} {$i < 4} {incr i} {
  set tap_net [lindex $tap_nets $i]
  set pin [[$block findInst u_partition$i] findITerm clk]
  $pin disconnect
  $pin connect [place_trunk_buffer clk_partition$i [lindex $partition_x $i] \
    [expr {[[$pin getBBox] yMax] + 6 * $dbu}] $tap_net]
  lappend register_nets [place_trunk_buffer clk_registers$i [expr {[lindex $partition_x $i] + 15 * $dbu}] \
    $trunk_y $tap_net]
}

proc nearest_tap {x partition_x} {
  set tap 0
  for {set i 1} {$i < 4} {incr i} {
    if {abs($x - [lindex $partition_x $i]) < abs($x - [lindex $partition_x $tap])} {
      set tap $i
    }
  }
  return $tap
}

# The merge output stage spreads along the south band across two taps. Its
# registers hang from one tap together, so that the paths inside the stage
# share their clock down to one tree. The FIFOs go to the nearest tap like
# every other sink, because a FIFO that reaches 2 mm from its partition's
# tap made that tap's tree the latest by 0.4 ns.
set merge_output {}
set merge_x 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {$name eq "clk_trunk_root"} continue
  set x [lindex [$inst getLocation] 0]
  if {[string match u_merge.* $name] && ![regexp {^u_merge\.g_fifo} $name]} {
    lappend merge_output $iterm
    set merge_x [expr {$merge_x + $x}]
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $register_nets [nearest_tap $x $partition_x]]
}
if {![llength $merge_output]} {
  utl::error FLW 973 "no register of the merge output stage found"
}
set tap [nearest_tap [expr {$merge_x / [llength $merge_output]}] $partition_x]
foreach iterm $merge_output {
  $iterm disconnect
  $iterm connect [lindex $register_nets $tap]
}
puts "merge output registers: [llength $merge_output] on tap $tap"
detailed_placement

# GATED BRANCHES
# The tree builder leaves the nets behind the clock gates alone unless they
# are listed, and listed together with the taps they were built as trees of
# their own, about 0.9 ns later than the ungated registers. They are built
# first here, so that the stock call below counts their delay when it
# balances the trees under the taps.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# Timing repair takes these trees for plain buffering once the second call
# has replaced the clock's own, and removed their buffers down to leaves of
# 32 registers. They are kept as built.
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# The stock call then builds below the register buffers only.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $register_nets {$net getName}]]]

puts "clock trunk: [llength $::trunk_nets] nets on TopMetal2, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_trunk_*]] repeaters, taps at\
  [lmap x [concat $partition_x $quarter_x $centre_x] {format %.1f [expr {$x / double($dbu)}]}] um"
