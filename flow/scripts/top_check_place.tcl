read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set top [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
set bottom [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]

# CELLS BY AREA
# Every cell centre must lie in a band or a channel, none over a partition.
set counts [dict create north 0 south 0 channel 0 partition 0 margin 0]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $top} {
    dict incr counts north
  } elseif {$y <= $bottom} {
    dict incr counts south
  } else {
    set area margin
    foreach box $partitions {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        set area partition
      }
    }
    if {$area eq "margin"} {
      for {set i 1} {$i < [llength $partitions]} {incr i} {
        if {$x >= [[lindex $partitions $i-1] xMax] && $x <= [[lindex $partitions $i] xMin]} {
          set area channel
        }
      }
    }
    dict incr counts $area
    if {$area eq "partition"} {
      lappend intruders [$inst getName]
    }
  }
}
puts "cells by area: $counts"
if {[llength $intruders]} {
  puts "cells over a partition: [lrange $intruders 0 9]"
  exit 1
}

# SCAN CHAINS
# Each chain is followed from its scan input, flop by flop through SCD and Q
# and through the buffers and inverter pairs that repair put in, and must end on the scan input
# of u_partition0.
proc chain_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" || [[$inst getMaster] isBlock]} {
      if {!$inverted} {
        lappend loads $iterm
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[chain_loads $out [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
  }
  return $loads
}

set first_partition [$block findInst u_partition0]
set failed 0
for {set chain 0} {$chain < 4} {incr chain} {
  set target [$first_partition findITerm "scan_in\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  while {$net ne "NULL" && !$reached && $length <= [llength [$block getInsts]]} {
    set next "NULL"
    foreach iterm [chain_loads $net] {
      if {$iterm eq $target} {
        set reached 1
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [[[$iterm getInst] findITerm Q] getNet]
        incr length
      }
    }
    set net $next
  }
  puts "scan chain $chain: $length top flops, [expr {$reached ? {reaches} : {does not reach}}] u_partition0"
  if {!$reached || $length == 0} {
    set failed 1
  }
}
if {$failed} {
  exit 1
}
