# ROUTED REPAIR
# Repair on global routes leaves setup and hold misses that show only on
# extracted wires (the merge's select into its output and skid registers, and
# scan hops between the merge slots at the fast corner). They are repaired
# here on the detailed routes, with both scenes loaded. Sign-off reads these
# wires after fill and at the slow corner with the capacitance 12% up, and
# found the merge paths up to 0.4 ns worse than this extraction. A fill share
# of 0.012 has the repair price the wires near the target that much heavier.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 0.15 -hold_margin 0.08 -fill_share 0.012 -extract_args [list -ext_model_file $::env(RCX_RULES)]
