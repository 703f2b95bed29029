# HOLD REPAIR IN HAND
# laypnr's repair_timing goes on padding ends that already meet the hold
# margin, to keep slack in hand for later stages. At the top that came to
# about half the hold buffers of the global-route repair (421 to reach the
# margin, 949 in all), and the routed repair takes over once the wires are
# extracted. The stock helper is replaced for the rest of the stage by one
# that gives the same margins and stops padding at the margin.
#
# On global routes the helper first moves the minimum port delays as
# sign-off reads them (top_port_hold.tcl).
#
# The tree stage moves the north stations' clock gates beside their
# registers, away from the scan_en tree that placement built, so the tree
# is repaired once more there (their test enables read 2.86 ns of slew
# against 2.51 ns otherwise).
proc ::repair_timing_helper {args} {
  if {[grt::have_routes]} {
    uplevel #0 [list source $::env(TOP_SCRIPTS)/top_port_hold.tcl]
  } else {
    repair_design -case_ports
  }
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -hold_missed_only {*}$args -verbose
}
