# RESET STAGES
# Each partition's reset stage moves beside the partition's rst_n pin before
# any tree or repair is built round it.
source $::env(TOP_SCRIPTS)/top_reset_stages.tcl

# SCAN CONTROLS
# The router leaves the nets of case-analysed ports with all their loads
# (RSZ-9702), so scan_en and scan_mode get their buffer trees here.
estimate_parasitics -placement
repair_design -case_ports

# RESET TREE
# The synchronizer output reaches every reset register of the top along the
# whole strip within one cycle, and setup repair strings long chains of small
# buffers on it. The net is rebuilt as a tree of groups of eight by location,
# given repeaters where its wires are long, and held before the repair.
source $::env(TOP_SCRIPTS)/top_reset_tree.tcl
estimate_parasitics -placement
repair_design
hold_reset_tree

# SETUP
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
