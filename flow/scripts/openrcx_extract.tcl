# CORNER EXTRACTION BY OPENRCX
# Run by OpenROAD from the final report of each level: reads the final DEF
# with the LEF files that built it, sets the cut resistances that sign-off
# sets, and writes one corner's SPEF with that corner's scaled rules. The
# environment names the files: RCX_LEFS (a list), RCX_DEF, RCX_RULES and
# RCX_SPEF.
foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)
foreach {cut ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
