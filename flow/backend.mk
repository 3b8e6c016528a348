# clock tree
# The builder gives the 351 clock gates a tree of their own. Its stock
# clusters of four gates spanned up to 168 um, so one buffer drove gates far
# apart and the gates' clock arrivals spread over 139 ps. Clusters of four
# within 30 um narrowed the spread at the registers from 134 to 65 ps in the
# placement estimate at SS (runs/tree_plan.rst). The arguments replace the
# stock ones, which are repeated here.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 30
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export BLOCK_SDC    = $(PROJECT_ROOT)/flow/repair.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS    = 1

# repair at SS and FF together
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 10 ps on the estimate after the tree, and to 0 at the
# global route. With a margin of 0 at both the planned tree's route read
# +8.4 ps at SS on its extracted parasitics (+1.4 ps on the global route's
# estimate), under the sign-off target of +10 ps (runs/route_tree.rst). With
# 10 ps at the global route too, the hold repair that follows it had inserted
# 958 buffers and still read -40.2 ps when it was stopped, against 666 in all
# without the margin (runs/tree_plan.rst), so flow/route_layers.tcl sets the
# global route's margin from GRT_SETUP_SLACK_MARGIN.
export SETUP_SLACK_MARGIN = 10
export GRT_SETUP_SLACK_MARGIN = 0

# Slew and load are repaired to 80% of their limits after the tree and at the
# global route. The first full pass repaired to the limits and left 77 pins
# over the 320 ps slew limit at sign-off (worst 387.5 ps).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# routing: the layer settings of the floorplan stage stay in the database
# until this hook replaces them
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_pre.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_pre.tcl

# detailed route and ECO settings
include $(PROJECT_ROOT)/flow/route.mk
