# Refit lane kf_lane, hardened and placed four times at the top

export DESIGN_NAME = kf_lane
export DESIGN_NICKNAME = kf_lane
include $(OPALEYE_ROOT)/flow/asap7.mk
include $(OPALEYE_ROOT)/flow/sources.mk

# The ring closes at synthesis with RVT and LVT alone (+114 ps before
# placement), and SLVT chosen freely there took 37% of the cells, over the
# specification's cap of 32%. So the lane maps to RVT and LVT only.
export ASAP7_USE_VT = RVT LVT

# sources
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(OPALEYE_ROOT)/constraints/kf_lane.sdc

# synthesis
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_arrays.tcl

# macros
LANE_MACROS = fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# scan
# Chains keep to one clock net at a time (scan_stitch.tcl). Stitched by place
# alone, they hopped between gated trees up to 150 ps apart, and hold repair
# after the tree added 12,571 buffers, most of them on scan inputs (the tree
# stage of run lane-route-2, first attempt).
export OPALEYE_SCAN_BY_CLOCK = 1

# floorplan and power grid
export PDN_TCL = $(FLOW_DIR)/pdn_lane.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route_lane.tcl
# The detailed router cleared the last markers by its seventh pass (run
# lane-route-1); any left after the twelfth go to the scripted ECO.
export DETAILED_ROUTE_END_ITERATION = 12
