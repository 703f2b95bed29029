# ROUTED REPAIR
# Repair on global routes leaves setup and hold misses that show only on
# extracted wires (scan hops between the merge slots at the fast corner).
# They are repaired here on the detailed routes, with both scenes loaded.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 0.15 -hold_margin 0.08 -extract_args [list -ext_model_file $::env(RCX_RULES)]
