# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND GRID
# TopMetal1 straps drop to the rails of both bands and the channels. The
# partition abstract blocks TopMetal1, so they stop at each outline, while
# the TopMetal2 straps run across the whole strip.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITION SUPPLY
# The partition brings its supply up to TopMetal1 pins, so only the vias
# from the TopMetal2 straps above are added over each copy.
define_pdn_grid -name partition -macro -cells hcm_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
