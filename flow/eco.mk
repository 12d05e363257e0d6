# Scripted ECO of a routed level, as the ORFS variant eco beside base

.PHONY: lane-eco lane-eco-route lane-eco-final top-eco top-eco-route top-eco-final

FLOW_ECO_CORES = 6
flow_eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco

# The detailed router's result can follow the thread count, so the ECO runs at
# a fixed one, also where FLOW_CORES is given on the command line. The setting
# is private, since make hands a target's settings down to its prerequisites:
# without it, the top's stages ran at six threads when make reached them
# through the ECO (run closure-3).
lane-eco lane-eco-route lane-eco-final top-eco top-eco-route top-eco-final: private override FLOW_CORES := $(FLOW_ECO_CORES)

# The ECO reads the routed database and the parasitics extracted from it in
# the final stage, and writes its placed and globally routed database; its
# detailed route follows in a session of its own (eco_route.tcl), first for
# the nets that the ECO changed and, where that stops, for every net. A failed
# run would leave the last one's database behind, so that goes first.
# $(call flow_eco_rules,PREFIX,LEVEL,SETTINGS,FINAL_INPUTS)
define flow_eco_rules
$(1)-eco: $(1)-final
	@$$(call flow_stage,$(2),eco,$$(FLOW_BUILD)/$(2)/stamps/final $(3) \
	  $$(addprefix $$(OPALEYE_ROOT)/flow/,eco.tcl eco.mk port_registers.tcl),\
	  $$(call flow_eco_results,$(2))/5_1_grt.odb $$(call flow_eco_results,$(2))/5_1_grt.sdc,\
	  rm -f $$(addprefix $$(call flow_eco_results,$(2))/,5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc) && \
	  $$(call flow_orfs,$(2),FLOW_VARIANT=eco run RUN_SCRIPT=$$(OPALEYE_ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=5_eco))

$(1)-eco-route: $(1)-eco
	@$$(call flow_stage,$(2),eco-route,$$(FLOW_BUILD)/$(2)/stamps/eco $(3) \
	  $$(addprefix $$(OPALEYE_ROOT)/flow/,eco_route.tcl eco.mk),\
	  $$(call flow_eco_results,$(2))/5_route.odb $$(call flow_eco_results,$(2))/5_route.sdc,\
	  rm -f $$(call flow_eco_results,$(2))/5_route.odb $$(call flow_eco_results,$(2))/5_route.sdc && \
	  { $$(call flow_orfs,$(2),FLOW_VARIANT=eco run RUN_SCRIPT=$$(OPALEYE_ROOT)/flow/eco_route.tcl \
	      RUN_LOG_NAME_STEM=5_eco_route OPALEYE_ECO_ROUTE=incremental) || \
	    $$(call flow_orfs,$(2),FLOW_VARIANT=eco run RUN_SCRIPT=$$(OPALEYE_ROOT)/flow/eco_route.tcl \
	      RUN_LOG_NAME_STEM=5_eco_route_full OPALEYE_ECO_ROUTE=full); })

$(1)-eco-final: $(1)-eco-route
	@$$(call flow_stage,$(2),eco-final,$$(FLOW_BUILD)/$(2)/stamps/eco-route $(3) $$(FLOW_FINAL_SCRIPTS) $(4),\
	  $$(addprefix $$(call flow_eco_results,$(2))/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc),\
	  $$(call flow_orfs,$(2),FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds))
endef
$(eval $(call flow_eco_rules,lane,kf_lane,$(FLOW_LANE_SETTINGS) $(FLOW_LANE_SDC)))
$(eval $(call flow_eco_rules,top,opaleye_kf,$(FLOW_TOP_SETTINGS) $(FLOW_TOP_SDC),$(LANE_VIEWS)/kf_lane.gds))
