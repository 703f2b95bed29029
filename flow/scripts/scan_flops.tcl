# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 930 "found [llength $flops] scan flops, too few for $chains chains"
}

# SYNCHRONIZER FIRST STAGES
# A flop reset straight from rst_n with its D tied high is the first stage of
# a reset synchronizer. No chain may end on one: through scan_out its output
# would leave the block, which the crossing check refuses.
set reset_net [[$block findBTerm rst_n] getNet]
set first_stages {}
foreach flop $flops {
  set d_net [[$flop findITerm D] getNet]
  if {[[$flop findITerm RESET_B] getNet] ne $reset_net || $d_net eq "NULL"} continue
  set tied 1
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend first_stages $flop
  }
}
