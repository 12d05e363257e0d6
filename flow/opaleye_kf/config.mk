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
# Setup repair after the tree stopped gaining after a few dozen passes, on the
# lane root gates' enables, which lose the tree's insertion delay, and went on
# at about ten passes a minute.
export OPALEYE_CTS_REPAIR_ARGS = -max_iterations 100
# The root gates' enable registers move to an earlier net of the ungated tree
# after it is built (post_cts.tcl).
export OPALEYE_ENABLE_REGISTERS = u_clock/*clock_on*
export OPALEYE_ROOT_CLOCK_PORT = clk
# Gates whose registers lie on average over 3% of the period from the mean
# clock arrival move their clock input within their parent subtree
# (post_cts.tcl).
export OPALEYE_GATE_WINDOW = 0.03
# Port registers move to within 3% of the period of the mean clock arrival,
# inside their own subtree, before repair (post_cts.tcl); the control clock's
# registers keep their place.
export OPALEYE_PORT_REGISTER_WINDOW = 0.03
export OPALEYE_PORT_REGISTER_SKIP = u_clock?u_ctrl_gate?*

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route_top.tcl
# The router stops after ten passes against overflow and goes on to detailed
# routing with what is left, which the run record counts. The detailed router
# stops after five passes, so that a first routed top, with whatever
# violations are left, reaches the sign-off run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The repair after global routing reroutes incrementally after each step,
# which ran to tens of minutes a step on the overflow left; the top keeps the
# repair of its clock tree stage for this pass.
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 5

# clock tree
# With the builder's own choice, every small subtree of the finder's pair
# gates got BUFx24 buffers, which filled one spot of the spine to 94% and
# left global routing 193 tracks over in one cell (run top-route-2, tree 2a).
# A tree of BUFx4 to BUFx12f alone routed, but its branches spread so far apart
# that setup fell from -105 to -369 ps and hold repair took 6,456 buffers
# (tree 2b). The builder keeps its own buffers on the trunk, and the clusters
# at the leaves get BUFx8. The double-spacing rule on the root nets stays off,
# since the router otherwise takes it off net by net, a round of passes each.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -sink_clustering_buffer BUFx8_ASAP7_75t_R
