CTS_INPUTS = $(BUILD)/$(1)/place.odb $(FLOW_common) flow/lib/scan.tcl $(call stage_script,$(1),cts) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/hold.tcl flow/$(1)/grt.tcl flow/$(1)/clusters.tcl flow/$(1)/scan_clusters.tcl flow/$(1)/tree_report.tcl) $(if $(wildcard flow/$(1)/clusters.tcl),flow/lib/port_skew.tcl) \
  constraints/$(1).func.sdc $(VIEWS_$(1))
ROUTE_INPUTS = $(BUILD)/$(1)/cts.odb $(FLOW_common) $(call stage_script,$(1),route) $(wildcard flow/$(1)/grt.tcl) flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc $(VIEWS_$(1))
FIX_INPUTS = $(BUILD)/$(1)/route.odb $(FLOW_common) $(call stage_script,$(1),fix) $(if $(filter flow/lib/fix.tcl,$(call stage_script,$(1),fix)),flow/lib/fix_route.tcl) $(wildcard flow/$(1)/fix_round.tcl flow/$(1)/balance.tcl) $(wildcard flow/$(1)/grt.tcl) flow/lib/rows.tcl flow/lib/extract.tcl flow/lib/port_skew.tcl flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc $(VIEWS_$(1))
FINAL_INPUTS = $(BUILD)/$(1)/$(call final_from,$(1)).odb $(FLOW_common) flow/lib/final.tcl flow/lib/gds.py flow/$(1)/setup.tcl \
  constraints/$(1).func.sdc $(VIEWS_$(1)) $(GDS_$(1))
HANDOFF_INPUTS = $(BUILD)/$(1)/final.odb $(FLOW_common) $(call stage_script,$(1),views) flow/$(1)/setup.tcl constraints/$(1).func.sdc
# the final stage starts from the fix stage's database, the top's from its closing stage's
final_from = $(if $(filter clp_top,$(1)),close,fix)
# the top builds its clock tree, routes and repairs with scripts of its own
stage_script = $(if $(wildcard flow/$(1)/$(2).tcl),flow/$(1)/$(2).tcl,flow/lib/$(2).tcl)
GDS_clp_top := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds)

.PHONY: cts route fix final handoff signoff own-checks

define backend_rules
.PHONY: cts-$(1) route-$(1) fix-$(1) final-$(1) handoff-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
fix-$(1): $(BUILD)/$(1)/fix.odb
final-$(1): $(BUILD)/$(1)/final.gds
handoff-$(1): $(BUILD)/$(1)/$(1).lef

$(BUILD)/$(1)/cts.sha: $(call CTS_INPUTS,$(1)) FORCE
	$$(call stamp,$(call CTS_INPUTS,$(1)))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha
	$$(call run,cts,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) THREADS=$(call stage_threads,$(1),cts) $(OPENROAD) -threads $(call stage_threads,$(1),cts) $(call stage_script,$(1),cts))

$(BUILD)/$(1)/route.sha: $(call ROUTE_INPUTS,$(1)) FORCE
	$$(call stamp,$(call ROUTE_INPUTS,$(1)))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha
	$$(call run,route,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) THREADS=$(call stage_threads,$(1),route) $(OPENROAD) -threads $(call stage_threads,$(1),route) $(call stage_script,$(1),route))

# the last timing misses are repaired on the routed database
$(BUILD)/$(1)/fix.sha: $(call FIX_INPUTS,$(1)) FORCE
	$$(call stamp,$(call FIX_INPUTS,$(1)))

$(BUILD)/$(1)/fix.odb: $(BUILD)/$(1)/fix.sha
	$$(call run,fix,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) THREADS=$(call stage_threads,$(1),fix) $(OPENROAD) -threads $(call stage_threads,$(1),fix) $(call stage_script,$(1),fix))

$(BUILD)/$(1)/final.sha: $(call FINAL_INPUTS,$(1)) FORCE
	$$(call stamp,$(call FINAL_INPUTS,$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.sha
	$$(call run,final,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) FROM=$(call final_from,$(1)) THREADS=$(call stage_threads,$(1),final) $(OPENROAD) -threads $(call stage_threads,$(1),final) flow/lib/final.tcl)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.sdc: $(BUILD)/$(1)/final.gds

# the layout picture of the run records (runs/img/LEVEL_final.png is this, resized to 900 pixels)
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.gds flow/lib/image.tcl
	$$(call run,image_final,$(1),OUT=$(BUILD)/$(1) STAGE=final $(GUI) flow/lib/image.tcl)

runs/img/$(1)_final.png: $(BUILD)/$(1)/final.png
	convert $$< -resize 900x -colors 64 $$@

$(BUILD)/$(1)/handoff.sha: $(call HANDOFF_INPUTS,$(1)) FORCE
	$$(call stamp,$(call HANDOFF_INPUTS,$(1)))

# the slow view comes last and writes the LEF, which stands for the set
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/handoff.sha
	$$(call run,views_FF,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) CORNER=FF THREADS=$(call stage_threads,$(1),views_FF) $(OPENROAD) -threads $(call stage_threads,$(1),views_FF) $(call stage_script,$(1),views))
	$$(call run,views_TT,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) CORNER=TT THREADS=$(call stage_threads,$(1),views_TT) $(OPENROAD) -threads $(call stage_threads,$(1),views_TT) $(call stage_script,$(1),views))
	$$(call run,views_SS,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) CORNER=SS THREADS=$(call stage_threads,$(1),views_SS) $(OPENROAD) -threads $(call stage_threads,$(1),views_SS) $(call stage_script,$(1),views))

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).spef): $(BUILD)/$(1)/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# the top's closing stage (flow/clp_top/close.tcl) on the fix stage's layout; the top's final stage
# reads its database (runs/top_close.rst)
CLOSE_INPUTS := $(BUILD)/clp_top/fix.odb $(FLOW_common) flow/clp_top/close.tcl flow/clp_top/close_round.tcl flow/clp_top/close_vt.tcl flow/clp_top/gate_skew.tcl \
  flow/clp_top/grt.tcl flow/clp_top/guides.tcl flow/lib/rows.tcl flow/lib/extract.tcl flow/clp_top/setup.tcl \
  constraints/clp_top.func.sdc constraints/clp_top.shift.sdc $(VIEWS_clp_top)
.PHONY: close-clp_top
close-clp_top: $(BUILD)/clp_top/close.odb

$(BUILD)/clp_top/close.sha: $(CLOSE_INPUTS) FORCE
	$(call stamp,$(CLOSE_INPUTS))

$(BUILD)/clp_top/close.odb: $(BUILD)/clp_top/close.sha
	$(call run,close,clp_top,DESIGN=clp_top OUT=$(BUILD)/clp_top THREADS=$(call stage_threads,clp_top,close) $(OPENROAD) -threads $(call stage_threads,clp_top,close) flow/clp_top/close.tcl)

cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level) $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.sdc)

# make signoff, over both revisions, is in mk/handoff.mk
FINAL_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)

# each check runs even when an earlier one fails
own-checks:
	@status=0; \
	for target in check-reset-x check-hit-latency check-slvt check-scan-shift check-flat-timing \
	    check-floorplan check-utilization check-top-views report-forwarded-clocks test-checks-bad; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target RESET_X_NETLISTS="$(FINAL_NETLISTS)" || { status=1; echo "--- $$target: FAIL"; }; \
	done; \
	exit $$status
