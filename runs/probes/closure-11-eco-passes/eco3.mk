# Third ECO pass of the top, as the ORFS variant eco3 on the second pass's
# routed database (flow/eco3.tcl): a copy of the held gate's enable logic
# beside its far clone, repeaters on nets over the slew limit, and faster or
# larger buffers on two near-critical paths. Its detailed route and final
# stage are those of the other passes (flow/eco.mk); the fourth pass
# (flow/eco4.mk) starts from it.

.PHONY: top-eco3 top-eco3-route top-eco3-final

# one fixed thread count, as for the other passes (flow/eco.mk)
top-eco3 top-eco3-route top-eco3-final: private override FLOW_CORES := $(FLOW_ECO_CORES)

FLOW_ECO3 = $(call flow_eco_results,opaleye_kf,eco3)
FLOW_ECO3_INPUTS = $(FLOW_TOP_SETTINGS) $(FLOW_TOP_SDC) $(OPALEYE_ROOT)/flow/eco3.mk
# the session of a pass, in the variant eco3
flow_eco3_run = $(call flow_orfs,opaleye_kf,FLOW_VARIANT=eco3 run RUN_SCRIPT=$(OPALEYE_ROOT)/flow/$(1) \
  RUN_LOG_NAME_STEM=$(2))

top-eco3: top-eco-final
	@$(call flow_stage,opaleye_kf,eco3,$(FLOW_BUILD)/opaleye_kf/stamps/eco-final $(FLOW_ECO3_INPUTS) \
	  $(OPALEYE_ROOT)/flow/eco3.tcl,\
	  $(FLOW_ECO3)/5_1_grt.odb $(FLOW_ECO3)/5_1_grt.sdc,\
	  rm -f $(addprefix $(FLOW_ECO3)/,5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc) && \
	  $(call flow_eco3_run,eco3.tcl,5_eco3))

top-eco3-route: top-eco3
	@$(call flow_stage,opaleye_kf,eco3-route,$(FLOW_BUILD)/opaleye_kf/stamps/eco3 $(FLOW_ECO3_INPUTS) \
	  $(OPALEYE_ROOT)/flow/eco_route.tcl,\
	  $(FLOW_ECO3)/5_route.odb $(FLOW_ECO3)/5_route.sdc,\
	  rm -f $(FLOW_ECO3)/5_route.odb $(FLOW_ECO3)/5_route.sdc && \
	  { $(call flow_eco3_run,eco_route.tcl,5_eco_route OPALEYE_ECO_ROUTE=incremental) || \
	    $(call flow_eco3_run,eco_route.tcl,5_eco_route_full OPALEYE_ECO_ROUTE=full); })

top-eco3-final: top-eco3-route
	@$(call flow_stage,opaleye_kf,eco3-final,$(FLOW_BUILD)/opaleye_kf/stamps/eco3-route $(FLOW_ECO3_INPUTS) \
	  $(FLOW_FINAL_SCRIPTS) $(LANE_VIEWS)/kf_lane.gds,\
	  $(addprefix $(FLOW_ECO3)/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc),\
	  $(call flow_orfs,opaleye_kf,FLOW_VARIANT=eco3 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds))
