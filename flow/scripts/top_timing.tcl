set kit $::env(PLATFORM_DIR)
set corner $::env(TOP_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# ONE CORNER
define_corners $corner
read_liberty $kit/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(PARTITION_VIEWS)/hcm_partition_$corner.lib
read_db $::env(TOP_DATABASE)
read_sdc $::env(TOP_TIMING_SDC)
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

# SUMMARY
puts "corner $corner, [file tail $::env(TOP_DATABASE)]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# PATHS
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
