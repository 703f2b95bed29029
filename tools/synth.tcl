# SETTINGS FROM MAKE
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(SYNTH_MACROS)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner goes first because it sets the units, and the macros go last.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Scan flops are kept out so that the flow can swap every flop later, and the
# clock gates and hold cells stay with the RTL and the router.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# REGISTERS
# Every RTL register keeps its own flop and polarity, so the sign-off RTL check
# and the equivalence job pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
