# Hand-off views of both levels, their manifest, and the release figures

PYTHON ?= python3
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_FLOW ?= lane-views top-views
HANDOFF_LEVELS = kf_lane opaleye_kf
HANDOFF_MODES = func shift mbist

# final variant of each level, and the run that made it
HANDOFF_VARIANT_kf_lane ?= $(FLOW_LANE_FINAL)
HANDOFF_VARIANT_opaleye_kf ?= $(FLOW_TOP_FINAL)
HANDOFF_VIEWS_kf_lane ?= $(LANE_VIEWS)
HANDOFF_VIEWS_opaleye_kf ?= $(FLOW_BUILD)/opaleye_kf/views
HANDOFF_RUN_kf_lane ?=
HANDOFF_RUN_opaleye_kf ?=
handoff_results = $(call flow_variant_results,$(1),$(HANDOFF_VARIANT_$(1)))

# sign-off runs that give the IR pictures and the MBIST results
HANDOFF_SIGNOFF_kf_lane ?= build/signoff/kf_lane
HANDOFF_SIGNOFF_opaleye_kf ?= build/signoff/opaleye_kf

.PHONY: handoff-views handoff-manifest ir-pictures mbist-final power-table
.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level) handoff-$(level)-parasitics \
  $(addprefix handoff-$(level)-,$(HANDOFF_MODES)))

# Supply-pin netlist and parasitics of one level
# ASAP7 ships one set of extraction rules, so one extraction serves SS, TT and
# FF, and it gives the final stage's own 6_final.spef again.
define handoff_parasitics_tcl
read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/$::env(DESIGN_NAME)_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_OUT)/$::env(DESIGN_NAME)_SS.spef
endef

# Constraints of one mode, resolved on the final database at SS
# The port budgets count from the mean clock arrival at the port registers,
# which the SDC measures on the built tree with the extracted wires, so the
# file written here names the register that it chose as the reference pin.
define handoff_mode_tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_OUT)/$::env(DESIGN_NAME)_SS.spef

set ::clock_tree_built 1
set ::MODE $::env(HANDOFF_MODE)
read_sdc $::env(OPALEYE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
write_sdc -no_timestamp $::env(HANDOFF_OUT)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
endef

$(HANDOFF_WORK):
	mkdir -p $@

$(HANDOFF_WORK)/%.tcl: $(OPALEYE_ROOT)/scripts/handoff.mk | $(HANDOFF_WORK)
	$(file >$@,$(value handoff_$*_tcl))

# $(call handoff_session,LEVEL,SCRIPT,LOG,VARIABLES)
handoff_session = $(call flow_orfs,$(1),FLOW_VARIANT=$(HANDOFF_VARIANT_$(1)) run \
  RUN_SCRIPT=$(abspath $(HANDOFF_WORK))/$(2).tcl RUN_LOG_NAME_STEM=handoff_$(3) \
  HANDOFF_OUT=$(abspath $(HANDOFF))/$(1) $(4))

# $(call handoff_same,COPY,ORIGINAL)
handoff_same = cmp -s $(1) $(2) || { echo "handoff: $(1) differs from $(2), so the views come from another database"; exit 1; }

# Views, netlists and parasitics of one level
# The views must come from the database that is handed off, which they do
# when each view is byte for byte what flow/views.tcl wrote beside it.
define handoff_level_rules
handoff-$(1): $(HANDOFF_FLOW)
	@mkdir -p $(HANDOFF)/$(1)
	@$$(call handoff_same,$(HANDOFF_VIEWS_$(1))/$(1).gds,$(call handoff_results,$(1))/6_final.gds)
	@$$(foreach view,.lef _slow.lib _typical.lib _fast.lib,\
	  $$(call handoff_same,$(HANDOFF_VIEWS_$(1))/$(1)$$(view),$(call handoff_results,$(1))/$(1)$$(view)) &&) true
	cp $(HANDOFF_VIEWS_$(1))/$(1).gds $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF)/$(1)/
	cp $(HANDOFF_VIEWS_$(1))/$(1)_slow.lib $(HANDOFF)/$(1)/$(1)_SS.lib
	cp $(HANDOFF_VIEWS_$(1))/$(1)_typical.lib $(HANDOFF)/$(1)/$(1)_TT.lib
	cp $(HANDOFF_VIEWS_$(1))/$(1)_fast.lib $(HANDOFF)/$(1)/$(1)_FF.lib
	cp $(call handoff_results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v

handoff-$(1)-parasitics: $(HANDOFF_FLOW) $(HANDOFF_WORK)/parasitics.tcl
	@mkdir -p $(HANDOFF)/$(1)
	rm -f $(addprefix $(HANDOFF)/$(1)/$(1),_pg.v _SS.spef _TT.spef _FF.spef)
	$$(call handoff_session,$(1),parasitics,parasitics)
	test -s $(HANDOFF)/$(1)/$(1)_pg.v
	test -s $(HANDOFF)/$(1)/$(1)_SS.spef
	cp $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_TT.spef
	cp $(HANDOFF)/$(1)/$(1)_SS.spef $(HANDOFF)/$(1)/$(1)_FF.spef
endef

# $(call handoff_mode_rule,LEVEL,MODE)
define handoff_mode_rule
handoff-$(1)-$(2): handoff-$(1)-parasitics $(HANDOFF_WORK)/mode.tcl
	rm -f $(HANDOFF)/$(1)/$(1)_$(2).sdc
	$$(call handoff_session,$(1),mode,$(2),CORNERS=slow HANDOFF_MODE=$(2))
	test -s $(HANDOFF)/$(1)/$(1)_$(2).sdc
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_mode_rule,$(level),$(mode)))))

handoff-views: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level) $(addprefix handoff-$(level)-,$(HANDOFF_MODES)))

# Manifest of every file in the hand-off folder
# Each line gives the file's size, checksum and source, and the commit of the
# tree that wrote the hand-off, with -dirty where the tree differs from it.
HANDOFF_GIT = git -C $(OPALEYE_ROOT) --no-optional-locks
define handoff_write_manifest
@commit=$$($(HANDOFF_GIT) rev-parse HEAD) && status=$$($(HANDOFF_GIT) status --porcelain) && \
if [ -n "$$status" ]; then commit=$$commit-dirty; fi && \
{ printf '# Hand-off files of opaleye_kf and kf_lane, listed on %s\n' "$$(date -u '+%Y-%m-%d %H:%M UTC')"; \
  printf '# file\tbytes\tsha256\tsource\tcommit\n'; \
  for level in $(HANDOFF_LEVELS); do \
    case $$level in \
      kf_lane) variant=$(HANDOFF_VARIANT_kf_lane); run="$(HANDOFF_RUN_kf_lane)"; \
        results=$(call handoff_results,kf_lane); signoff=$(HANDOFF_SIGNOFF_kf_lane) ;; \
      opaleye_kf) variant=$(HANDOFF_VARIANT_opaleye_kf); run="$(HANDOFF_RUN_opaleye_kf)"; \
        results=$(call handoff_results,opaleye_kf); signoff=$(HANDOFF_SIGNOFF_opaleye_kf) ;; \
    esac; \
    case $$variant in base) stage=$$level-final ;; *) stage=$$level-$$variant-final ;; esac; \
    done_line=$$(grep " $$stage done" $(FLOW_BUILD)/$$level/stages.log | tail -n 1); \
    if [ -z "$$done_line" ]; then echo "handoff: no '$$stage done' in $(FLOW_BUILD)/$$level/stages.log" >&2; exit 1; fi; \
    database="$$variant/6_final.odb of $$(date -u -r $$results/6_final.odb '+%Y-%m-%d %H:%M UTC') ($$stage $${done_line%% $$stage *}$${run:+, run $$run})"; \
    for path in $(HANDOFF)/$$level/*; do \
      [ -f "$$path" ] || continue; \
      case $${path##*/} in \
        *_ir*) source="scripts/ir_picture.py on the sign-off run in $$signoff of $$(date -u -r $$signoff/report.json '+%Y-%m-%d %H:%M UTC')" ;; \
        *.gds) source="6_final.gds beside $$database" ;; \
        *.lef | *.lib) source="flow/views.tcl ($$level-views) on $$database" ;; \
        *_pg.v) source="write_verilog -include_pwr_gnd on $$database" ;; \
        *.v) source="6_final.v beside $$database" ;; \
        *.spef) source="extract_parasitics, the platform's one rule set, on $$database" ;; \
        *.sdc) source="constraints/$$level.sdc read and written at SS on $$database" ;; \
        *) echo "handoff: no source known for $$path" >&2; exit 1 ;; \
      esac; \
      printf '%s\t%s\t%s\t%s\t%s\n' "$$level/$${path##*/}" "$$(stat -c %s $$path)" \
        "$$(sha256sum $$path | cut -d ' ' -f 1)" "$$source" "$$commit"; \
    done; \
  done; } > $(HANDOFF)/MANIFEST.txt.part && \
mv $(HANDOFF)/MANIFEST.txt.part $(HANDOFF)/MANIFEST.txt && \
echo "handoff: $$(grep -vc '^#' $(HANDOFF)/MANIFEST.txt) files listed in $(HANDOFF)/MANIFEST.txt"
endef

handoff-manifest: handoff-views
	$(handoff_write_manifest)

# Static drop pictures and worst instances, from the sign-off ir check
ir-pictures:
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) scripts/ir_picture.py --level $(level) \
	  --signoff $(HANDOFF_SIGNOFF_$(level)) --out $(HANDOFF)/$(level) &&) true
	$(handoff_write_manifest)

# MBIST on the final netlists
# The sign-off gatesim check runs every bench run, mbist and mbist_fault among
# them, on the netlist of its files.odb, so this only reads its results and
# holds the database that it judged to the one handed off.
define handoff_mbist_py
import hashlib
import json
import pathlib
import sys
import time

failures = 0
for argument in sys.argv[1:]:
    level, folder, database = argument.split(",")
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        print("mbist-final: FAIL %s, %s is missing" % (level, path))
        failures += 1
        continue
    report = json.loads(path.read_text())
    when = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(path.stat().st_mtime))
    print("mbist-final: %s, sign-off run in %s of %s (signoff %s, verdict %s)"
          % (level, folder, when, report.get("version"), report.get("verdict")))

    judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("/6_final.odb")]
    with open(database, "rb") as source:
        handed = hashlib.file_digest(source, "sha256").hexdigest()
    if judged != [handed]:
        print("mbist-final: FAIL %s, the run judged another database than %s" % (level, database))
        failures += 1

    items = report.get("checks", {}).get("gatesim", {}).get("items", [])
    for run in ("test=mbist", "test=mbist_fault"):
        found = [item for item in items if item["name"].split(",")[0] == "final/" + run]
        if not found:
            print("mbist-final: FAIL %s, no gatesim result for final/%s" % (level, run))
            failures += 1
        for item in found:
            print("mbist-final: %s %s %s (%s)" % (level, item["name"], item["status"], item.get("text", "")))
            if item["status"] != "pass":
                failures += 1
print("mbist-final: %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
endef

$(HANDOFF_WORK)/mbist.py: $(OPALEYE_ROOT)/scripts/handoff.mk | $(HANDOFF_WORK)
	$(file >$@,$(value handoff_mbist_py))

mbist-final: $(HANDOFF_WORK)/mbist.py
	$(PYTHON) $< $(foreach level,$(HANDOFF_LEVELS),$(level),$(HANDOFF_SIGNOFF_$(level)),$(call handoff_results,$(level))/6_final.odb)

# Power of each level at full load, quarter load and idle, for doc/power.rst
POWER_TABLE ?= doc/power_table.rst
POWER_RUN ?= $(if $(HANDOFF_RUN_kf_lane),the lane of run $(HANDOFF_RUN_kf_lane) and the top of run $(HANDOFF_RUN_opaleye_kf))

power-table: power-activity
	$(GATE_POWER) --reuse --table $(POWER_TABLE) --run-label "$(POWER_RUN)"
