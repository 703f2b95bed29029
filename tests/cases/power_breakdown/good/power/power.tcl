fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"]
set ::so::annotate "activity/activity.tcl"
