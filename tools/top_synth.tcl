# SETTINGS FROM MAKE
set out_dir $::env(TOP_SYNTH_OUT)
set kit $::env(PLATFORM_DIR)
set views $::env(PARTITION_VIEWS)
file mkdir $out_dir

set_thread_count $::env(TOP_SYNTH_THREADS)

# LIBRARIES
# The slow corner goes first because it sets the units. The partition's slow
# view goes last where it has been written, else its pins get default budgets.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[file exists $views/hcm_partition_slow.lib]} {
  read_liberty $views/hcm_partition_slow.lib
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef

# No scan flops here, because the flow swaps every flop after the floorplan.
# Clock gates come only from the RTL and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top hcm_top -blackbox hcm_partition {*}$::env(TOP_SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(TOP_SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/hcm_top.v
