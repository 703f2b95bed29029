include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The trunk is placed by hand along the north band, with a repeater every
# TOP_TRUNK_STEP um at most. The tree builder works below its taps, and the
# hook after it evens the top's registers out against the partition
# insertion that the views state.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock_trunk.tcl
export TOP_TRUNK_STEP = 3200
export TOP_TRUNK_ROUTING = $(PROJECT_ROOT)/tools/top_trunk_routing.tcl

# Leaves of eight sinks keep the fanout limit on the clock too, and the skew
# bound keeps the builder from trading skew for data slack. The trees under
# the taps go without the 16x cells, which drove leaves of a few registers
# and took 0.76 mW at 33 cells on the layout with the handed-off pins.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

# The hook sources the constraints again once the tree stands, so that the
# port delays follow the mean register arrival, and only then repairs timing.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts.tcl
export TOP_SDC = $(PROJECT_ROOT)/constraints/hcm_top.func.sdc

# REPAIR
# The hold repair of the tree and global-route stages stops at the margin.
# The setup margin is the top's +0.30 ns at sign-off and the 0.07 ns by which
# the flow's reading of paths inside the top has been seen to differ from
# sign-off's, either way.
export TOP_HOLD_REPAIR = $(PROJECT_ROOT)/tools/top_hold_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.4

# GLOBAL ROUTE
# One hook serves both sides of global routing and repairs antennas itself,
# so the stock repair is left out.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_trunk_rule.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/top_route_repair.tcl

# FILL AND GDS
# Decap cells break M1.b, so only plain fill goes into the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
PARTITION_GDS ?= $(PROJECT_ROOT)/build/hcm_partition/results/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# FINAL REPORT
# Each corner is extracted by OpenRCX and timed on its own parasitics, in both
# modes, with the port delays set from that corner's reference pin.
export POST_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_corners.tcl
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/hcm_top.shift.sdc
