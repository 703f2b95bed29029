# PORT DELAYS BY CORNER
# Each corner is read with the committed port delays of its mode, as sign-off
# reads them (top_port_delays.tcl): those of the tree stage in function mode,
# which the repair moved, and those that the shift constraints set in shift
# mode.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
source $::env(TOP_SCRIPTS)/top_port_delays.tcl
set ::port_delays [dict create func [top_port_delays $::env(RESULTS_DIR)/4_cts.sdc]]
proc ::corner_port_delays {mode corner} {
  if {![dict exists $::port_delays $mode]} {
    set written $::env(OBJECTS_DIR)/final_report_$mode.sdc
    write_sdc $written
    dict set ::port_delays $mode [top_port_delays $written]
  }
  lassign [top_corner_reference $corner] reference mean
  set spread [expr {(1.05 - 0.95) * $mean}]
  set count [top_set_port_delays [dict get $::port_delays $mode] $reference $spread]
  # Each port keeps only the delays just set, none from another pin.
  set written $::env(OBJECTS_DIR)/final_report_${mode}_$corner.sdc
  write_sdc $written
  set kept [llength [top_port_delays $written]]
  if {$kept != $count} {
    utl::error FLW 990 "$kept port delays in $mode at $corner, where $count were set"
  }
  puts [format "port delays: %s %s, %d from %s, outputs moved by %.3f ns" $mode $corner $count $reference $spread]
}

# EXTRACTION BY SIGN-OFF'S ENGINE
# On the same DEF, rules and cut resistances the router's extraction reads
# some nets well above OpenRCX in OpenROAD, which sign-off runs (clock nets
# under a non-default rule up to 26% more, Metal5 neighbours up to 32%;
# tools notes), so the final report extracts each corner by OpenROAD from the
# final DEF and times it on that.
proc ::corner_extraction {corner spef} {
  set ::env(RCX_LEFS) [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  set ::env(RCX_DEF) $::env(RESULTS_DIR)/6_final.def
  set ::env(RCX_RULES) $::env(RCX_RULES_[string toupper $corner])
  set ::env(RCX_SPEF) $spef
  set log $::env(LOG_DIR)/6_report_openrcx_$corner.log
  file delete $spef
  exec openroad -no_splash -no_init -threads 1 -exit $::env(TOP_SCRIPTS)/openrcx_extract.tcl > $log 2>@1
  if {![file exists $spef]} {
    utl::error FLW 988 "OpenRCX wrote no SPEF for corner $corner (see $log)"
  }
  puts "corner $corner: extracted by OpenRCX from 6_final.def"
}

source $::env(TOP_SCRIPTS)/final_corners.tcl
