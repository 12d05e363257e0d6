# Scripted ECO of a routed level, as the ORFS variant eco beside base (and the
# top's first pass, eco1)

.PHONY: lane-eco lane-eco-route lane-eco-final top-eco1 top-eco1-route top-eco1-final
.PHONY: top-eco top-eco-route top-eco-final

FLOW_ECO_CORES = 6
flow_eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)

# The detailed router's result can follow the thread count, so the ECO runs at
# a fixed one, also where FLOW_CORES is given on the command line. The setting
# is private, since make hands a target's settings down to its prerequisites:
# without it, the top's stages ran at six threads when make reached them
# through the ECO (run closure-3).
lane-eco lane-eco-route lane-eco-final top-eco1 top-eco1-route top-eco1-final \
  top-eco top-eco-route top-eco-final: private override FLOW_CORES := $(FLOW_ECO_CORES)

# The ECO reads the routed database and the parasitics extracted from it in
# the final stage, and writes its placed and globally routed database; its
# detailed route follows in a session of its own (eco_route.tcl), first for
# the nets that the ECO changed and, where that stops, for every net. A failed
# run would leave the last one's database behind, so that goes first.
#
# A level may run more than one pass. The top's first pass (variant eco1) routes every
# net again, so the wires that its repairs were sized for change: after it,
# sign-off read 88 slew pins, a hold buffer over its capacitance limit and
# setup at -150.6 ps through three BUFx2 wire buffers on a lane output,
# where the ECO's own view had read +17.3 ps (run closure-6). The second pass
# (variant eco) repairs what the extracted wires of the first show and routes
# only the nets that it changes; the top's third pass follows in
# flow/eco_top.mk.
#
# A level that names sign-off modes (MODES) has each of them timed for hold at
# the slow and the fast corner on the database that the ECO reads, one session
# each (flow/mode_hold.sh and mode_hold.tcl), and the ECO delays the endpoints
# that they list (eco.tcl, OPALEYE_ECO_MODE_HOLD).
FLOW_MODE_HOLD_MARGIN = 5
# $(call flow_eco_rules,PREFIX,LEVEL,SETTINGS,FINAL_INPUTS,VARIANT,FROM_TARGET,FROM_STAMP,FROM_VARIANT,ECO_SETTINGS,MODES)
define flow_eco_rules
$(1)-$(5): $(6)
	@$$(call flow_stage,$(2),$(5),$$(FLOW_BUILD)/$(2)/stamps/$(7) $(3) \
	  $$(addprefix $$(OPALEYE_ROOT)/flow/,eco.tcl eco.mk port_registers.tcl mode_hold.tcl mode_hold.sh),\
	  $$(call flow_eco_results,$(2),$(5))/5_1_grt.odb $$(call flow_eco_results,$(2),$(5))/5_1_grt.sdc,\
	  rm -f $$(addprefix $$(call flow_eco_results,$(2),$(5))/,5_1_grt.odb 5_1_grt.sdc 5_route.odb 5_route.sdc mode_hold_*.txt) && \
	  $(if $(10),sh $$(OPALEYE_ROOT)/flow/mode_hold.sh $(5) $(8) $$(FLOW_MODE_HOLD_MARGIN) "$(10)" -- \
	    $$(call flow_orfs,$(2),) && ) \
	  $$(call flow_orfs,$(2),FLOW_VARIANT=$(5) run RUN_SCRIPT=$$(OPALEYE_ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=5_eco OPALEYE_ECO_FROM=$(8) $(9) \
	    $(if $(10),'OPALEYE_ECO_MODE_HOLD=$(10)' OPALEYE_ECO_MODE_HOLD_MARGIN=$$(FLOW_MODE_HOLD_MARGIN))))

$(1)-$(5)-route: $(1)-$(5)
	@$$(call flow_stage,$(2),$(5)-route,$$(FLOW_BUILD)/$(2)/stamps/$(5) $(3) \
	  $$(addprefix $$(OPALEYE_ROOT)/flow/,eco_route.tcl eco.mk),\
	  $$(call flow_eco_results,$(2),$(5))/5_route.odb $$(call flow_eco_results,$(2),$(5))/5_route.sdc,\
	  rm -f $$(call flow_eco_results,$(2),$(5))/5_route.odb $$(call flow_eco_results,$(2),$(5))/5_route.sdc && \
	  { $$(call flow_orfs,$(2),FLOW_VARIANT=$(5) run RUN_SCRIPT=$$(OPALEYE_ROOT)/flow/eco_route.tcl \
	      RUN_LOG_NAME_STEM=5_eco_route OPALEYE_ECO_ROUTE=incremental) || \
	    $$(call flow_orfs,$(2),FLOW_VARIANT=$(5) run RUN_SCRIPT=$$(OPALEYE_ROOT)/flow/eco_route.tcl \
	      RUN_LOG_NAME_STEM=5_eco_route_full OPALEYE_ECO_ROUTE=full); })

$(1)-$(5)-final: $(1)-$(5)-route
	@$$(call flow_stage,$(2),$(5)-final,$$(FLOW_BUILD)/$(2)/stamps/$(5)-route $(3) $$(FLOW_FINAL_SCRIPTS) $(4),\
	  $$(addprefix $$(call flow_eco_results,$(2),$(5))/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc),\
	  $$(call flow_orfs,$(2),FLOW_VARIANT=$(5) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds))
endef
# The lane: one pass on its final stage
$(eval $(call flow_eco_rules,lane,kf_lane,$(FLOW_LANE_SETTINGS) $(FLOW_LANE_SDC),,eco,lane-final,final,base,))
# The top: a first pass on its final stage, with every net routed again in
# global routing (the top's OPALEYE_ECO_GLOBAL_ROUTE), and a second on the
# first, with the changed nets routed incrementally. Both measure the port
# registers against their clock's mean (eco.tcl, OPALEYE_ECO_PORT_MEAN).
# On the top, nets still over the slew limit get repeaters by their far loads
# (eco.tcl, OPALEYE_ECO_SLEW_REPEATERS), within a reach of 40 um; the lane
# keeps the buffer beside the driver, with which its sign-off passes.
FLOW_TOP_ECO_SETTINGS = OPALEYE_ECO_PORT_MEAN=clock OPALEYE_ECO_SLEW_REPEATERS=40
# Both passes delay the endpoints that the sign-off modes read under the hold
# margin (FLOW_TOP_ECO_MODES).
FLOW_TOP_ECO_MODES = func shift mbist
$(eval $(call flow_eco_rules,top,opaleye_kf,$(FLOW_TOP_SETTINGS) $(FLOW_TOP_SDC),$(LANE_VIEWS)/kf_lane.gds,eco1,top-final,final,base,$(FLOW_TOP_ECO_SETTINGS),$(FLOW_TOP_ECO_MODES)))
$(eval $(call flow_eco_rules,top,opaleye_kf,$(FLOW_TOP_SETTINGS) $(FLOW_TOP_SDC),$(LANE_VIEWS)/kf_lane.gds,eco,top-eco1-final,eco1-final,eco1,$(FLOW_TOP_ECO_SETTINGS) OPALEYE_ECO_GLOBAL_ROUTE=incremental,$(FLOW_TOP_ECO_MODES)))
