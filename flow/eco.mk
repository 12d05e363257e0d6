# ECO of the routed refit lane, as the ORFS variant eco beside base

.PHONY: lane-eco lane-eco-final

FLOW_ECO_CORES = 6
flow_eco_results = $(FLOW_BUILD)/kf_lane/results/asap7/kf_lane/eco
FLOW_ECO_FILES = $(addprefix $(flow_eco_results)/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc)

# The detailed router's result can follow the thread count, so the ECO runs at
# a fixed one, also where FLOW_CORES is given on the command line.
lane-eco lane-eco-final: override FLOW_CORES := $(FLOW_ECO_CORES)

# The ECO reads the routed database and the parasitics extracted from it in
# the final stage. A failed run would leave the last one's database behind, so
# that goes first.
lane-eco: lane-final
	@$(call flow_stage,kf_lane,eco,$(FLOW_BUILD)/kf_lane/stamps/final $(FLOW_LANE_SETTINGS) \
	  $(FLOW_LANE_SDC) $(addprefix $(OPALEYE_ROOT)/flow/,eco.tcl eco.mk port_registers.tcl),\
	  $(flow_eco_results)/5_route.odb $(flow_eco_results)/5_route.sdc,\
	  rm -f $(flow_eco_results)/5_route.odb $(flow_eco_results)/5_route.sdc && \
	  $(call flow_orfs,kf_lane,FLOW_VARIANT=eco run RUN_SCRIPT=$(OPALEYE_ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=5_eco))

lane-eco-final: lane-eco
	@$(call flow_stage,kf_lane,eco-final,$(FLOW_BUILD)/kf_lane/stamps/eco $(FLOW_LANE_SETTINGS) \
	  $(FLOW_LANE_SDC) $(FLOW_FINAL_SCRIPTS),$(FLOW_ECO_FILES),\
	  $(call flow_orfs,kf_lane,FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds))
