include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The hook sources the constraints again once the tree stands, so that the
# port delays follow the mean register arrival, and only then repairs timing.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HCM_SCRIPTS)/partition_cts.tcl
export PARTITION_SDC = $(HCM_ROOT)/constraints/hcm_partition.func.sdc

# Every SRAM clock pin leads the mean register arrival by at least this much at
# the slow corner, against a bank hold of about 1.09 ns less the launching
# flop's clock-to-output.
export SRAM_CLOCK_OFFSET = 0.80

# CTS_ARGS replaces the stock options, so the cluster size is repeated here.
# Eight sinks a leaf keeps the tree within the fanout limit of 8, and the skew
# bound stops the tree builder from spending skew on data paths.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15

# REPAIR
# Hold into the SRAMs needs a margin at both corners.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# GLOBAL ROUTE
# One hook serves both sides of global routing. It repairs antennas itself,
# with a ratio margin, so the stock repair is left out.
export PRE_GLOBAL_ROUTE_TCL = $(HCM_SCRIPTS)/partition_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HCM_SCRIPTS)/partition_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE AND FILL
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b)
# in the kit's deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINAL REPORT
# Each corner is extracted by OpenRCX and timed on its own parasitics, in both
# modes, with the port delays set from that corner's reference pin. The views
# are still made on the router's extraction of each corner, which the report
# keeps, so that the top reads the same views as before.
export POST_FINAL_REPORT_TCL = $(HCM_SCRIPTS)/final_corners.tcl
export SHIFT_SDC = $(HCM_ROOT)/constraints/hcm_partition.shift.sdc
export ROUTER_CORNER_SPEF = 1
