# Top level opaleye_kf with four hardened refit lanes

export DESIGN_NAME = opaleye_kf
export DESIGN_NICKNAME = opaleye_kf
include $(OPALEYE_ROOT)/flow/asap7.mk
include $(OPALEYE_ROOT)/flow/sources.mk

# sources
# The lane is read as a black box and placed from its abstract.
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_BLACKBOXES = kf_lane
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_blackbox.tcl
export SDC_FILE = $(OPALEYE_ROOT)/constraints/opaleye_kf.sdc

# macros
# The lane's own macros are read as well, because the front end still
# resolves every module below the black box.
TOP_MACROS = fakeram7_128x64 fakeram_256x128
LANE_MACROS = fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(LANE_VIEWS)/kf_lane.lef
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS) $(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/kf_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/kf_lane_fast.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/kf_lane.gds

# floorplan and power grid
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/trim_rows.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
# Chains keep to one clock net at a time (scan_stitch.tcl).
export OPALEYE_SCAN_BY_CLOCK = 1

# clock tree
# The trunk from the clock port to the junction and on to the root gates is
# placed by pre_cts_top.tcl, and the builder makes only the trees below it.
# post_cts_top.tcl then delays the top's subtrees at their roots to the
# lanes' insertion, which it reads from the lane's timing views.
export OPALEYE_PRE_CTS_LEVEL_TCL = $(FLOW_DIR)/pre_cts_top.tcl
export OPALEYE_POST_CTS_LEVEL_TCL = $(FLOW_DIR)/post_cts_top.tcl
export OPALEYE_ROOT_CLOCK_PORT = clk
export OPALEYE_ROOT_GATES = u_clock/*
export OPALEYE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export OPALEYE_TRUNK_ROOT_BUFFER = BUFx24_ASAP7_75t_R
export OPALEYE_TRUNK_SEGMENT = 30
# The delay strings and the trees below the unit roots are LVT, as the lanes'
# trees are: a BUFx4 delays 1.70 times as much at SS as at FF in LVT (Liberty
# tables at 10 ps and 5.76 fF), near the lanes' registers' 1.69, against 1.86
# in RVT, whose strings left the top 38 ps early at FF where they met SS
# (trial C of run closure-4).
export OPALEYE_ROOT_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export OPALEYE_TOP_GATE_CELL = ICGx4_ASAP7_75t_R
# Trees that pre_cts_top.tcl builds below the unit roots: leaf clusters of at
# most 16 registers within 30 um (width and height together), split at a gap
# of 10 um or more, each on a BUFx8, as the builder's own clusters below;
# above them clusters of at most eight buffers within twice the diameter of
# the level below, and chains from each net's driver, on BUFx12f.
export OPALEYE_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export OPALEYE_TREE_BUFFER = BUFx12f_ASAP7_75t_L
export OPALEYE_LEAF_SIZE = 16
export OPALEYE_LEAF_DIAMETER = 30
export OPALEYE_LEAF_GAP = 10
# A clock gate below the root gates whose registers spread more than this
# (width plus height, um) is cloned into gates for parts that fit it, so that
# its clock is not early by a long tree below it (pre_cts_top.tcl).
export OPALEYE_GATE_CLONE_SPAN = 60
# A gate or clone further than this (um) from the driver of its enable gets a
# copy, beside it, of the cells on the paths from the enable logic's inputs on
# its side, where they are at most the cells given within the levels given,
# and its inputs from the far side come through a buffer of the cell given
# (pre_cts_top.tcl).
export OPALEYE_ENABLE_COPY_DISTANCE = 60
export OPALEYE_ENABLE_COPY_CELLS = 12
export OPALEYE_ENABLE_COPY_DEPTH = 8
export OPALEYE_ENABLE_SIDE_BUFFER = BUFx6f_ASAP7_75t_R
# With 1 the root gates' enable registers are clocked from the trunk beside
# their gates, which needs their wake logic one gate deep. In this RTL it is
# over ten levels deep and misses setup by 411 ps after repair, so they stay
# on the balanced tree, and their short path to the gate loses the insertion
# instead (runs/top-clock-trunk.rst).
export OPALEYE_TRUNK_ENABLE_REGISTERS = 0
# A unit with at least this many loads on the ungated clock gets a trunk
# branch and a root of its own toward them (pre_cts_top.tcl).
export OPALEYE_UNGATED_ROOT_LOADS = 8
# A unit's ungated loads are split by place into parts that fit this span
# (width plus height, um), each with at least OPALEYE_UNGATED_ROOT_LOADS
# registers below it on a branch and root of its own (pre_cts_top.tcl): the
# return unit's output registers, 90 to 150 um east of the rest of the unit.
export OPALEYE_UNGATED_ROOT_SPAN = 100
# Setup repair after the tree stopped gaining after a few dozen passes, on the
# lane root gates' enables, which lose the tree's insertion delay, and went on
# at about ten passes a minute.
export OPALEYE_CTS_REPAIR_ARGS = -max_iterations 100
# A hold-only repair after it, to this margin in ps (post_cts.tcl)
export OPALEYE_CTS_HOLD_MARGIN = 15

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route_top.tcl
# The clock's unit roots are balanced again on the first global routes
# (clock_rebalance.tcl).
export OPALEYE_CLOCK_REBALANCE = 1
# The stage stops on any overflow left after the router's passes, since the
# floorplan is judged by a global-route probe before routing (make top-probe).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose

# ECO (flow/eco.tcl): every net is routed again in global routing, and the
# hold repair may take the kit's hold buffers, with their longer delay per
# cell, for the input ports' hold chains.
export OPALEYE_ECO_GLOBAL_ROUTE = full
export OPALEYE_ECO_HOLD_CELLS = */HB*xp67_ASAP7_75t_R

# clock tree
# Leaf clusters of at most 16 registers within 30 um. With the builder's
# default clusters, 15 of the ungated registers hung 90 um from their leaf
# buffer and had 183 ps of clock slew at SS. The double-spacing rule on the
# root nets stays off, since the router otherwise takes it off net by net, a
# round of passes each (run top-route-2).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx8_ASAP7_75t_R
