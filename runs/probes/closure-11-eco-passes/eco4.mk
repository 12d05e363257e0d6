# Fourth ECO pass of the top, as the ORFS variant eco4 on the third pass's
# routed database (flow/eco4.tcl): a BUFx4 in front of each lane's clock pin.
# Its detailed route and final stage are those of the other passes, and the
# top's views and sign-off read its final stage.

.PHONY: top-eco4 top-eco4-route top-eco4-final

top-eco4 top-eco4-route top-eco4-final: private override FLOW_CORES := $(FLOW_ECO_CORES)

FLOW_ECO4 = $(call flow_eco_results,opaleye_kf,eco4)
FLOW_ECO4_INPUTS = $(FLOW_TOP_SETTINGS) $(FLOW_TOP_SDC) $(OPALEYE_ROOT)/flow/eco4.mk
flow_eco4_run = $(call flow_orfs,opaleye_kf,FLOW_VARIANT=eco4 run RUN_SCRIPT=$(OPALEYE_ROOT)/flow/$(1) \
  RUN_LOG_NAME_STEM=$(2))

top-eco4: top-eco3-final
	@$(call flow_stage,opaleye_kf,eco4,$(FLOW_BUILD)/opaleye_kf/stamps/eco3-final $(FLOW_ECO4_INPUTS) \
	  $(OPALEYE_ROOT)/flow/eco4.tcl,\
	  $(FLOW_ECO4)/5_1_grt.odb $(FLOW_ECO4)/5_1_grt.sdc,\
	  rm -f $(addprefix $(FLOW_ECO4)/,5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc) && \
	  $(call flow_eco4_run,eco4.tcl,5_eco4))

top-eco4-route: top-eco4
	@$(call flow_stage,opaleye_kf,eco4-route,$(FLOW_BUILD)/opaleye_kf/stamps/eco4 $(FLOW_ECO4_INPUTS) \
	  $(OPALEYE_ROOT)/flow/eco_route.tcl,\
	  $(FLOW_ECO4)/5_route.odb $(FLOW_ECO4)/5_route.sdc,\
	  rm -f $(FLOW_ECO4)/5_route.odb $(FLOW_ECO4)/5_route.sdc && \
	  { $(call flow_eco4_run,eco_route.tcl,5_eco_route OPALEYE_ECO_ROUTE=incremental) || \
	    $(call flow_eco4_run,eco_route.tcl,5_eco_route_full OPALEYE_ECO_ROUTE=full); })

top-eco4-final: top-eco4-route
	@$(call flow_stage,opaleye_kf,eco4-final,$(FLOW_BUILD)/opaleye_kf/stamps/eco4-route $(FLOW_ECO4_INPUTS) \
	  $(FLOW_FINAL_SCRIPTS) $(LANE_VIEWS)/kf_lane.gds,\
	  $(addprefix $(FLOW_ECO4)/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc),\
	  $(call flow_orfs,opaleye_kf,FLOW_VARIANT=eco4 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds))
