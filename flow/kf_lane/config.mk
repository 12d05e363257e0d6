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

# clock tree
# Leaf clusters of at most 16 registers within 30 um on LVT BUFx8, LVT
# buffers above them, and every gating level balanced. With the builder's
# defaults the tree reached 526 ps at SS with 64 ps of port-register skew and
# 86 ps of clock slew at TT in the slot table (sign-off run of lane-route-2).
# The tree stays on M4 and M5 at double spacing, since the top routes over the
# lane on M6.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export OPALEYE_CLOCK_NDR_SPACING = M1:M3 *1 M4:M5 *2
export OPALEYE_MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
# The register files' clock buffers stand on the first M5 strap beyond the
# halo, where the rails begin (macro_clock.tcl, pdn_lane.tcl).
export OPALEYE_MACRO_CLOCK_ON_STRAP = 1

# views
# M6 holds only the supply straps, so the top routes over the lane between
# them on M6 and reaches M7 (flow/views.tcl).
export OPALEYE_ABSTRACT_OPEN_LAYERS = M6

# floorplan and power grid
export PDN_TCL = $(FLOW_DIR)/pdn_lane.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route_lane.tcl
# The detailed router cleared the last markers by its seventh pass (run
# lane-route-1); any left after the twelfth go to the scripted ECO.
export DETAILED_ROUTE_END_ITERATION = 12
