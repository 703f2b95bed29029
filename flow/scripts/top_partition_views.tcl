set kit $::env(PLATFORM_DIR)
set corner $::env(TOP_CORNER)
set views $::env(PARTITION_VIEWS)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# PARTITION AND ITS LIBRARIES
define_corners $corner
read_db $::env(PARTITION_DATABASE)
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set memory $::env(SRAM_DIR)/lib/[$master getName]_$memories.lib
    if {[$master isBlock] && [file exists $memory]} {
      read_liberty $memory
    }
  }
}
read_sdc $views/hcm_partition.sdc
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name hcm_partition_$corner -cell_name hcm_partition $views/hcm_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hcm_partition.lef
}
