# Flow targets of both levels, included by the top Makefile

OPALEYE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(OPALEYE_ROOT)/build
FLOW_CORES ?= 8
PYTHON ?= python3
include $(OPALEYE_ROOT)/flow/sources.mk

# The platform sets DONT_USE_CELLS with '=', so only the command line reaches
# it. DFFHQx4 has no scan twin and is kept out of synthesis.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call flow_orfs,LEVEL,TARGETS)
# The flow's steps are run one at a time, also under 'make -j', since the
# flow's step targets do not name each other's outputs.
flow_orfs = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(OPALEYE_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) OPALEYE_ROOT=$(OPALEYE_ROOT) RTL_DIR=$(RTL_DIR) \
  LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
  NUM_CORES=$(FLOW_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(2)

# $(call flow_stage,LEVEL,NAME,INPUTS,OUTPUTS,COMMAND)
flow_stage_args = --name $(1)-$(2) --stamp $(FLOW_BUILD)/$(1)/stamps/$(2) \
  --log $(FLOW_BUILD)/$(1)/stages.log --inputs $(3) --outputs $(4)
flow_stage = if $(PYTHON) $(OPALEYE_ROOT)/flow/stage.py check $(flow_stage_args); then :; \
  else started=$$(date +%s) && $(5) && \
  $(PYTHON) $(OPALEYE_ROOT)/flow/stage.py record --started $$started $(flow_stage_args); fi

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
LANE_VIEWS = $(FLOW_BUILD)/kf_lane/views
# The top reads the lane's abstract and timing views from synthesis on, and
# its GDS only when the final stage merges it.
FLOW_LANE_VIEW_FILES = $(addprefix $(LANE_VIEWS)/,kf_lane.lef kf_lane_slow.lib kf_lane_typical.lib kf_lane_fast.lib)
FLOW_SETTINGS = $(OPALEYE_ROOT)/flow/asap7.mk $(OPALEYE_ROOT)/flow/sources.mk \
  $(OPALEYE_ROOT)/flow/stage.py
FLOW_LANE_SETTINGS = $(FLOW_SETTINGS) $(OPALEYE_ROOT)/flow/kf_lane/config.mk \
  $(OPALEYE_ROOT)/flow/synth_arrays.tcl $(OPALEYE_ROOT)/flow/pre_global_route_lane.tcl
FLOW_TOP_SETTINGS = $(FLOW_SETTINGS) $(OPALEYE_ROOT)/flow/opaleye_kf/config.mk \
  $(OPALEYE_ROOT)/flow/pre_global_route_top.tcl \
  $(OPALEYE_ROOT)/flow/synth_blackbox.tcl
FLOW_LANE_SDC = $(OPALEYE_ROOT)/constraints/kf_lane.sdc $(OPALEYE_ROOT)/constraints/kf_lane.vars.tcl
FLOW_TOP_SDC = $(OPALEYE_ROOT)/constraints/opaleye_kf.sdc $(OPALEYE_ROOT)/constraints/opaleye_kf.vars.tcl
FLOW_FLOORPLAN_SCRIPTS = $(addprefix $(OPALEYE_ROOT)/flow/,floorplan.py pins.tcl macros.tcl \
  scan_swap.tcl pdn_checks.tcl)
FLOW_CHECK_FLOORPLAN = openroad -no_splash -python -exit $(OPALEYE_ROOT)/scripts/check_floorplan.py
# The committed bump and lane feed points must lie on the built grid: after a
# floorplan change, write them again with 'python3 scripts/bumps.py'.
FLOW_CHECK_BUMPS = openroad -no_splash -python -exit $(OPALEYE_ROOT)/scripts/bumps.py \
  --floorplan $(FLOW_BUILD)/opaleye_kf/floorplan.json --lane-lef $(LANE_VIEWS)/kf_lane.lef \
  --bumps $(OPALEYE_ROOT)/signoff/opaleye_kf.bumps.toml \
  --lane-sources $(OPALEYE_ROOT)/signoff/kf_lane.sources.toml
FLOW_SYNTH_STEPS = do-yosys-canonicalize do-yosys do-1_synth
FLOW_FLOORPLAN_STEPS = do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
FLOW_GPL_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# $(call flow_floorplan_data,LEVEL,EXTRA)
flow_floorplan_data = openroad -no_splash -python -exit $(OPALEYE_ROOT)/flow/floorplan.py \
  --level $(1) --results $(call flow_results,$(1)) --out $(FLOW_BUILD)/$(1) $(2)

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-views lane-check lane-ci
.PHONY: top-netlist top-synth top-floorplan top-gpl top-place top-check
.PHONY: lane-cts lane-grt lane-route lane-final top-cts top-grt top-route top-final top-views

# refit lane
lane-synth:
	@$(call flow_stage,kf_lane,synth,$(LANE_RTL) $(FLOW_LANE_SDC) $(FLOW_LANE_SETTINGS),\
	  $(call flow_results,kf_lane)/1_synth.odb,$(call flow_orfs,kf_lane,$(FLOW_SYNTH_STEPS)))

lane-floorplan: lane-synth
	@$(call flow_stage,kf_lane,floorplan,$(FLOW_BUILD)/kf_lane/stamps/synth $(FLOW_LANE_SETTINGS) \
	  $(FLOW_FLOORPLAN_SCRIPTS) $(OPALEYE_ROOT)/flow/pdn_lane.tcl $(FLOW_LANE_SDC),\
	  $(call flow_results,kf_lane)/2_floorplan.odb,\
	  $(call flow_floorplan_data,kf_lane) && $(call flow_orfs,kf_lane,$(FLOW_FLOORPLAN_STEPS)))

lane-gpl: lane-floorplan
	@$(call flow_stage,kf_lane,gpl,$(FLOW_BUILD)/kf_lane/stamps/floorplan $(FLOW_LANE_SETTINGS) \
	  $(addprefix $(OPALEYE_ROOT)/flow/,post_global_place.tcl scan_stitch.tcl flow_checks.tcl),\
	  $(call flow_results,kf_lane)/3_3_place_gp.odb,$(call flow_orfs,kf_lane,$(FLOW_GPL_STEPS)))

lane-place: lane-gpl
	@$(call flow_stage,kf_lane,place,$(FLOW_BUILD)/kf_lane/stamps/gpl $(FLOW_LANE_SETTINGS),\
	  $(call flow_results,kf_lane)/3_place.odb,$(call flow_orfs,kf_lane,$(FLOW_PLACE_STEPS)))

lane-check: lane-gpl
	$(FLOW_CHECK_FLOORPLAN) --level kf_lane --build $(FLOW_BUILD)/kf_lane \
	  --odb $(call flow_results,kf_lane)/3_3_place_gp.odb --global-placement

# Continuous integration: the lane through global placement, then its logs,
# its constraints and its floorplan.
lane-ci: lane-gpl
	$(PYTHON) $(OPALEYE_ROOT)/flow/check_flow.py --level kf_lane --build $(FLOW_BUILD)/kf_lane
	$(FLOW_CHECK_FLOORPLAN) --level kf_lane --build $(FLOW_BUILD)/kf_lane \
	  --odb $(call flow_results,kf_lane)/3_3_place_gp.odb --global-placement

# top level
# The netlist needs only the RTL, with the lane as a black box. The database
# reads the lane through its abstract and timing views.
top-netlist:
	@$(call flow_stage,opaleye_kf,netlist,$(TOP_RTL) $(FLOW_TOP_SDC) $(FLOW_TOP_SETTINGS),\
	  $(call flow_results,opaleye_kf)/1_2_yosys.v,$(call flow_orfs,opaleye_kf,do-yosys-canonicalize do-yosys))

# The top's synthesis builds the lane views that it reads: the routed lane's,
# or the tree stage's for a probe (LANE_VIEWS=$PWD/build/kf_lane/views_cts).
# 'FLOW_TOP_LANE_VIEWS_TARGET=' on the command line takes the views in place
# without the lane's stages, for a top run beside a rebuild of the lane; the
# top's stamps hold the views' content, so a rebuild that writes other views
# leaves the top's stages stale (run closure-11).
LANE_CTS_VIEWS = $(FLOW_BUILD)/kf_lane/views_cts
FLOW_TOP_LANE_VIEWS_TARGET = $(if $(filter $(abspath $(LANE_CTS_VIEWS)),$(abspath $(LANE_VIEWS))),lane-views-cts,lane-views)
top-synth: top-netlist $(FLOW_TOP_LANE_VIEWS_TARGET)
	@$(call flow_stage,opaleye_kf,synth,$(FLOW_BUILD)/opaleye_kf/stamps/netlist $(FLOW_LANE_VIEW_FILES),\
	  $(call flow_results,opaleye_kf)/1_synth.odb,$(call flow_orfs,opaleye_kf,do-1_synth))

top-floorplan: top-synth
	@$(call flow_stage,opaleye_kf,floorplan,$(FLOW_BUILD)/opaleye_kf/stamps/synth $(FLOW_TOP_SETTINGS) \
	  $(FLOW_FLOORPLAN_SCRIPTS) $(addprefix $(OPALEYE_ROOT)/flow/,pdn_top.tcl trim_rows.tcl) $(FLOW_TOP_SDC) \
	  $(addprefix $(OPALEYE_ROOT)/,scripts/bumps.py signoff/opaleye_kf.bumps.toml signoff/kf_lane.sources.toml),\
	  $(call flow_results,opaleye_kf)/2_floorplan.odb,\
	  $(call flow_floorplan_data,opaleye_kf,--lane-lef $(LANE_VIEWS)/kf_lane.lef) && \
	  $(call flow_orfs,opaleye_kf,$(FLOW_FLOORPLAN_STEPS)) && \
	  $(FLOW_CHECK_BUMPS) --check $(call flow_results,opaleye_kf)/2_floorplan.odb)

top-gpl: top-floorplan
	@$(call flow_stage,opaleye_kf,gpl,$(FLOW_BUILD)/opaleye_kf/stamps/floorplan $(FLOW_TOP_SETTINGS) \
	  $(addprefix $(OPALEYE_ROOT)/flow/,post_global_place.tcl scan_stitch.tcl flow_checks.tcl),\
	  $(call flow_results,opaleye_kf)/3_3_place_gp.odb,$(call flow_orfs,opaleye_kf,$(FLOW_GPL_STEPS)))

top-place: top-gpl
	@$(call flow_stage,opaleye_kf,place,$(FLOW_BUILD)/opaleye_kf/stamps/gpl $(FLOW_TOP_SETTINGS) \
	  $(OPALEYE_ROOT)/flow/post_resize.tcl,\
	  $(call flow_results,opaleye_kf)/3_place.odb,$(call flow_orfs,opaleye_kf,$(FLOW_PLACE_STEPS)))

top-check: top-gpl
	$(FLOW_CHECK_FLOORPLAN) --level opaleye_kf --build $(FLOW_BUILD)/opaleye_kf \
	  --odb $(call flow_results,opaleye_kf)/3_3_place_gp.odb --global-placement

# Clock tree, routing and the final database of either level
# $(call flow_backend_rules,PREFIX,LEVEL,SETTINGS,FINAL_INPUTS,GRT_INPUTS)
FLOW_CTS_SCRIPTS = $(addprefix $(OPALEYE_ROOT)/flow/,backend.mk pre_cts.tcl post_cts.tcl macro_clock.tcl)
FLOW_TOP_CTS_SCRIPTS = $(wildcard $(addprefix $(OPALEYE_ROOT)/flow/,pre_cts_top.tcl post_cts_top.tcl port_registers.tcl \
  clock_balance.tcl))
# read by the top's global routing alone (pre_global_route_top.tcl)
FLOW_TOP_GRT_SCRIPTS = $(OPALEYE_ROOT)/flow/clock_rebalance.tcl
FLOW_FINAL_SCRIPTS = $(addprefix $(OPALEYE_ROOT)/flow/,pre_final_report.tcl)
define flow_backend_rules
$(1)-cts: $(1)-place
	@$$(call flow_stage,$(2),cts,$$(FLOW_BUILD)/$(2)/stamps/place $(3) $$(FLOW_CTS_SCRIPTS),\
	  $$(call flow_results,$(2))/4_cts.odb,$$(call flow_orfs,$(2),do-4_1_cts do-4_cts))

$(1)-grt: $(1)-cts
	@$$(call flow_stage,$(2),grt,$$(FLOW_BUILD)/$(2)/stamps/cts $(3) $(5),\
	  $$(call flow_results,$(2))/5_1_grt.odb,$$(call flow_orfs,$(2),do-5_1_grt))

$(1)-route: $(1)-grt
	@$$(call flow_stage,$(2),route,$$(FLOW_BUILD)/$(2)/stamps/grt $(3),\
	  $$(call flow_results,$(2))/5_route.odb,\
	  $$(call flow_orfs,$(2),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

$(1)-final: $(1)-route
	@$$(call flow_stage,$(2),final,$$(FLOW_BUILD)/$(2)/stamps/route $(3) $$(FLOW_FINAL_SCRIPTS) $(4),\
	  $$(addprefix $$(call flow_results,$(2))/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc),\
	  $$(call flow_orfs,$(2),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
endef
$(eval $(call flow_backend_rules,lane,kf_lane,$(FLOW_LANE_SETTINGS) $(FLOW_LANE_SDC)))
$(eval $(call flow_backend_rules,top,opaleye_kf,$(FLOW_TOP_SETTINGS) $(FLOW_TOP_SDC) $(FLOW_TOP_CTS_SCRIPTS),$(LANE_VIEWS)/kf_lane.gds,$(FLOW_TOP_GRT_SCRIPTS)))

# Timing views are written one corner a session, since with several corners
# loaded the fast view takes the slow clock-to-output. The views of either
# level come from its last scripted ECO pass: the lane's one pass (variant
# eco, flow/eco.mk) and the top's third (variant eco_pass3, flow/eco_top.mk).
# Sign-off, hand-off and the own checks read the same final variants.
FLOW_LANE_FINAL = eco
FLOW_TOP_FINAL = eco_pass3
# $(call flow_views_rule,PREFIX,LEVEL,FOLDER,FINAL_TARGET,FINAL_STAMP,VARIANT)
FLOW_ABSTRACT_SOURCE ?= 6_final
FLOW_VIEW_CORNERS = slow typical fast
flow_view_files = $(addprefix $(3)/$(2),.lef _slow.lib _typical.lib _fast.lib .gds)
flow_variant_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)
define flow_views_rule
$(1)-views: $(4)
	@$$(call flow_stage,$(2),views,$$(FLOW_BUILD)/$(2)/stamps/$(5) $$(OPALEYE_ROOT)/flow/views.tcl,\
	  $$(call flow_view_files,,$(2),$(3)),\
	  $$(foreach corner,$$(FLOW_VIEW_CORNERS),$$(call flow_orfs,$(2),FLOW_VARIANT=$(6) run \
	    RUN_SCRIPT=$$(OPALEYE_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$(corner) \
	    CORNERS=$$(corner) ABSTRACT_SOURCE=$$(FLOW_ABSTRACT_SOURCE)) &&) \
	  mkdir -p $(3) && \
	  cp $$(addprefix $$(call flow_variant_results,$(2),$(6))/$(2),.lef _slow.lib _typical.lib _fast.lib) $(3)/ && \
	  cp $$(call flow_variant_results,$(2),$(6))/6_final.gds $(3)/$(2).gds)
endef
$(eval $(call flow_views_rule,lane,kf_lane,$(LANE_VIEWS),lane-$(FLOW_LANE_FINAL)-final,$(FLOW_LANE_FINAL)-final,$(FLOW_LANE_FINAL)))
$(eval $(call flow_views_rule,top,opaleye_kf,$(FLOW_BUILD)/opaleye_kf/views,top-$(FLOW_TOP_FINAL)-final,$(FLOW_TOP_FINAL)-final,$(FLOW_TOP_FINAL)))

# Global-routing probe of the top's placed or tree-stage database, with its
# congestion map: 'make top-probe PROBE_STAGE=3_place' (or 4_cts).
.PHONY: top-probe
PROBE_STAGE ?= 4_cts
top-probe:
	$(call flow_orfs,opaleye_kf,run RUN_SCRIPT=$(OPALEYE_ROOT)/flow/grt_probe.tcl \
	  RUN_LOG_NAME_STEM=probe_$(PROBE_STAGE) OPALEYE_PROBE_STAGE=$(PROBE_STAGE))
	openroad -no_splash -python -exit $(OPALEYE_ROOT)/scripts/layout_picture.py \
	  $(call flow_results,opaleye_kf)/$(PROBE_STAGE).odb $(FLOW_BUILD)/opaleye_kf/probe_$(PROBE_STAGE).png 2 \
	  $(FLOW_BUILD)/opaleye_kf/reports/asap7/opaleye_kf/base/probe_$(PROBE_STAGE).rpt

# The lane's port budgets as the top's paths use them, by interface
# (make lane-budgets BUDGET_STAGE=4_cts, or a later stage of the top)
.PHONY: lane-budgets
BUDGET_STAGE ?= 6_final
lane-budgets:
	$(call flow_orfs,opaleye_kf,run RUN_SCRIPT=$(OPALEYE_ROOT)/scripts/lane_budgets.tcl \
	  RUN_LOG_NAME_STEM=lane_budgets_$(BUDGET_STAGE) OPALEYE_BUDGET_STAGE=$(BUDGET_STAGE))

# Views of the lane from its clock tree database, in a folder of their own, so
# that the top can be placed and routed while the lane is routed:
# 'make lane-views-cts', then 'make top-route LANE_VIEWS=build/kf_lane/views_cts'.
# The top's final stage, its timing and its sign-off take the routed lane's
# views. The tree-stage view gives the lane a clock latency some tens of
# picoseconds over the routed lane's, so a top built on it is timed again on
# the final views.
.PHONY: lane-views-cts
lane-views-cts: lane-cts
	@$(call flow_stage,kf_lane,views-cts,$(FLOW_BUILD)/kf_lane/stamps/cts $(OPALEYE_ROOT)/flow/views.tcl,\
	  $(addprefix $(LANE_CTS_VIEWS)/kf_lane,.lef _slow.lib _typical.lib _fast.lib),\
	  $(foreach corner,$(FLOW_VIEW_CORNERS),$(call flow_orfs,kf_lane,run RUN_SCRIPT=$(OPALEYE_ROOT)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_cts_$(corner) CORNERS=$(corner) ABSTRACT_SOURCE=4_cts) &&) \
	  mkdir -p $(LANE_CTS_VIEWS) && \
	  cp $(addprefix $(call flow_results,kf_lane)/kf_lane,.lef _slow.lib _typical.lib _fast.lib) $(LANE_CTS_VIEWS)/)
