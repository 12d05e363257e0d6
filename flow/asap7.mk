# Settings shared by both levels, by stage of the flow

export PLATFORM = asap7
FLOW_DIR = $(OPALEYE_ROOT)/flow

# libraries and corners
# Synthesis maps at the slow corner. Every later stage times the slow and the
# fast corner together, and the macros have one typical view that serves all.
# The typical corner serves only the lane's views for power at the top.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# floorplan
# The outline, macro places and pins come from floorplan.py through this file.
FLOORPLAN_MK = $(WORK_HOME)/floorplan.mk
-include $(FLOORPLAN_MK)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# Timing repair before placement has no wires to go by, and on the lane it ran
# for over ten minutes. Only the buffers from synthesis are taken out here, and
# the repairs after placement and after the tree do the work.
export REMOVE_ABC_BUFFERS = 1
export POST_PDN_TCL = $(FLOW_DIR)/pdn_checks.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# clock tree, routing and final report
include $(FLOW_DIR)/backend.mk
