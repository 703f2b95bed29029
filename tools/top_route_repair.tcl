# ROUTED REPAIR
# Repair on global routes leaves setup and hold misses that show only on
# extracted wires (the merge's select into its output and skid registers, and
# scan hops between the merge slots at the fast corner). They are repaired
# here on the detailed routes, with both scenes loaded.
#
# The router's extraction hands one model to every scene, so the repair runs
# once on each corner's rules. The first pass prices the wires as sign-off
# times the slow corner and repairs setup, limits and hold. The second prices
# them as at the fast corner, where hold is decided, and leaves the limits
# alone. Its setup repair sees the slow corner's wires light, so it finds
# nothing that the first pass left.
#
# The flow's final slack reads within 0.03 ns of sign-off's on hold, and
# within 0.07 ns either way on setup inside the top. The setup margin of
# 0.40 ns is the setup that the release asks of the top at sign-off and that
# difference, and 0.05 ns is kept on hold. The hold repair stops at its
# margin, as in the earlier stages.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 0.40 -hold_margin 0.05 -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(RCX_RULES_SLOW)]

# The partitions' input hold shares are bounded on the fast corner's wires,
# where flat timing reads them (top_hold_shares.tcl), and the second pass
# repairs them with the rest of hold.
extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
source $::env(TOP_SCRIPTS)/top_hold_shares.tcl
repair_routed_timing -setup_margin 0.05 -hold_margin 0.05 -hold_args -hold_missed_only -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES_FAST)]
