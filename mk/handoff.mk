# Revision B's top: revision A's routed top over revision B's lane views. Its own netlist,
# placement and wiring stay as they are.
TOP_B := $(BUILD)/clp_top_b
LANE_B := $(BUILD)/clp_lane_zero_base
BLOCK_VIEWS_B := clp_lane $(LANE_B) clp_remap $(BUILD)/clp_remap
LANE_B_VIEWS := $(LANE_B)/clp_lane.lef $(LANE_B)/final.gds $(foreach corner,$(CORNERS),$(LANE_B)/clp_lane_$(corner).lib)
REMAP_VIEWS := $(BUILD)/clp_remap/clp_remap.lef $(BUILD)/clp_remap/final.gds \
  $(foreach corner,$(CORNERS),$(BUILD)/clp_remap/clp_remap_$(corner).lib)

TOP_B_INPUTS := $(BUILD)/clp_top/final.def $(BUILD)/clp_top/final.v $(FLOW_common) flow/clp_top_b/final.tcl \
  flow/lib/gds.py flow/clp_top/setup.tcl constraints/clp_top.func.sdc $(LANE_B_VIEWS) $(REMAP_VIEWS)
TOP_B_VIEW_INPUTS := $(TOP_B)/final.odb $(FLOW_common) flow/clp_top_b/views.tcl flow/clp_top/setup.tcl \
  constraints/clp_top.func.sdc $(LANE_B_VIEWS) $(REMAP_VIEWS)

.PHONY: top-b hierarchy-b own-checks-b

$(foreach level,$(LEVELS) clp_lane_seal_residue clp_lane_zero_base,$(eval $(BUILD)/$(level)/final.spef: $(BUILD)/$(level)/final.gds))

$(TOP_B)/final.sha: $(TOP_B_INPUTS) FORCE
	$(call stamp,$(TOP_B_INPUTS))

$(TOP_B)/final.gds: $(TOP_B)/final.sha
	$(call run,final,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) START=$(BUILD)/clp_top BLOCK_VIEWS="$(BLOCK_VIEWS_B)" THREADS=$(call stage_threads,clp_top_b,final) $(OPENROAD) -threads $(call stage_threads,clp_top_b,final) flow/clp_top_b/final.tcl)

$(TOP_B)/final.odb $(TOP_B)/final.v $(TOP_B)/final.def $(TOP_B)/final.sdc $(TOP_B)/final.spef: $(TOP_B)/final.gds

$(TOP_B)/handoff.sha: $(TOP_B_VIEW_INPUTS) FORCE
	$(call stamp,$(TOP_B_VIEW_INPUTS))

$(TOP_B)/clp_top.lef: $(TOP_B)/handoff.sha
	$(call run,views_FF,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) CORNER=FF BLOCK_VIEWS="$(BLOCK_VIEWS_B)" THREADS=$(call stage_threads,clp_top_b,views_FF) $(OPENROAD) -threads $(call stage_threads,clp_top_b,views_FF) flow/clp_top_b/views.tcl)
	$(call run,views_TT,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) CORNER=TT BLOCK_VIEWS="$(BLOCK_VIEWS_B)" THREADS=$(call stage_threads,clp_top_b,views_TT) $(OPENROAD) -threads $(call stage_threads,clp_top_b,views_TT) flow/clp_top_b/views.tcl)
	$(call run,views_SS,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) CORNER=SS BLOCK_VIEWS="$(BLOCK_VIEWS_B)" THREADS=$(call stage_threads,clp_top_b,views_SS) $(OPENROAD) -threads $(call stage_threads,clp_top_b,views_SS) flow/clp_top_b/views.tcl)

$(foreach corner,$(CORNERS),$(TOP_B)/clp_top_$(corner).lib): $(TOP_B)/clp_top.lef

# the top's design description in an ECO tree: its sources and the whole block's bench
$(ECO_TREE)/%/clp_top.json: $(ECO_TREE)/%/.applied scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_TREE)/$*/designs/clp_top.json $(ECO_TREE)/$* > $@

top-b: $(TOP_B)/final.gds $(TOP_B)/final.v $(TOP_B)/final.sdc $(TOP_B)/final.spef $(TOP_B)/clp_top.lef \
  $(ECO_TREE)/zero_base/clp_top.json

# Hand-off by revision, into build/handoff/REVISION/LEVEL
HANDOFF_DIR := build/handoff
MODES := func shift

handoff_sources = $(2)/final.gds $(2)/$(1).lef $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib) \
  $(2)/final.v $(2)/final.spef $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc)
handoff_names = $(1).gds $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1).spef $(foreach mode,$(MODES),$(1).$(mode).sdc)

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp --reflink=auto $$< $$@
endef

# revision, level, and the folder it comes from; the copies take the sources in the order of the names
handoff_list = $(eval HANDOFF_FILES_$(1) += $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(call handoff_names,$(2))))$(eval HANDOFF_FROM_$(1) += $(2)=$(3))
handoff_copies = $(foreach pair,$(join $(addsuffix |,$(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(call handoff_names,$(2)))),$(3)), \
  $(eval $(call handoff_copy,$(firstword $(subst |, ,$(pair))),$(lastword $(subst |, ,$(pair))))))

$(call handoff_list,A,clp_lane,$(BUILD)/clp_lane)
$(call handoff_list,A,clp_remap,$(BUILD)/clp_remap)
$(call handoff_list,A,clp_top,$(BUILD)/clp_top)
$(call handoff_list,B,clp_lane,$(LANE_B))
$(call handoff_list,B,clp_remap,$(HANDOFF_DIR)/A/clp_remap)
$(call handoff_list,B,clp_top,$(TOP_B))
$(call handoff_copies,A,clp_lane,$(call handoff_sources,clp_lane,$(BUILD)/clp_lane))
$(call handoff_copies,A,clp_remap,$(call handoff_sources,clp_remap,$(BUILD)/clp_remap))
$(call handoff_copies,A,clp_top,$(call handoff_sources,clp_top,$(BUILD)/clp_top))
$(call handoff_copies,B,clp_lane,$(call handoff_sources,clp_lane,$(LANE_B)))
$(call handoff_copies,B,clp_top,$(call handoff_sources,clp_top,$(TOP_B)))

# revision B's remap is revision A's
$(call handoff_copies,B,clp_remap,$(addprefix $(HANDOFF_DIR)/A/clp_remap/,$(call handoff_names,clp_remap)))

$(HANDOFF_DIR)/B/view_diff_clp_lane.txt: $(BUILD)/clp_lane/clp_lane.lef $(LANE_B)/clp_lane.lef scripts/view_diff.py \
  $(foreach corner,$(CORNERS),$(BUILD)/clp_lane/clp_lane_$(corner).lib $(LANE_B)/clp_lane_$(corner).lib)
	@mkdir -p $(@D)
	python3 scripts/view_diff.py $(BUILD)/clp_lane $(LANE_B) clp_lane > $@
HANDOFF_FILES_B += $(HANDOFF_DIR)/B/view_diff_clp_lane.txt

# the manifest is written on every run, so that it names the checkout's commit
define handoff_manifest
$(HANDOFF_DIR)/$(1)/MANIFEST: $(HANDOFF_FILES_$(1)) FORCE
	@{ \
	  commit=$$$$(git rev-parse --short HEAD); \
	  git diff --quiet HEAD || commit="$$$$commit with local changes"; \
	  echo "Tonguefish-CLP revision $(1), written by make handoff (mk/handoff.mk) at commit $$$$commit"; \
	  for from in $(HANDOFF_FROM_$(1)); do echo "$$$$from" | sed 's/=/ from /'; done; \
	  echo; \
	  cd $(HANDOFF_DIR)/$(1); \
	  find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | sort | while read file; do \
	    printf '%12s  %s  %s\n' $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1) $$$$file; \
	  done; \
	} > $$@.new
	@mv $$@.new $$@
	@echo "handoff: $$@"
endef
$(eval $(call handoff_manifest,A))
$(eval $(call handoff_manifest,B))

handoff: $(HANDOFF_DIR)/A/MANIFEST $(HANDOFF_DIR)/B/MANIFEST

# Revision B's hierarchy for the own checks. The top's placement report and chain lists are
# revision A's, whose placement and netlist it keeps. The lane is ECO 2's, with the scan chain
# list that its ECO stage writes, and revision A's placement report, from which the ECOs start.
FLOW_B := build/flow_b
FINAL_NETLISTS_B := $(foreach level,$(LEVELS),$(FLOW_B)/$(level)/final.v)

hierarchy-b: top-b eco
	@rm -rf $(FLOW_B)
	@mkdir -p $(FLOW_B)/clp_lane $(FLOW_B)/clp_top
	@ln -s $$(realpath --relative-to=$(FLOW_B) $(BUILD)/clp_remap) $(FLOW_B)/clp_remap
	@for file in $(LANE_B)/* $(BUILD)/clp_lane/place.rpt; do \
	  ln -s $$(realpath --relative-to=$(FLOW_B)/clp_lane $$file) $(FLOW_B)/clp_lane/; \
	done
	@for file in $(BUILD)/clp_top/* $(TOP_B)/*; do \
	  ln -sf $$(realpath --relative-to=$(FLOW_B)/clp_top $$file) $(FLOW_B)/clp_top/; \
	done
	@echo "hierarchy-b: $(FLOW_B)"

# the checks that read a hierarchy's layouts; the floorplan, the remap's hit latency and the bad
# inputs are the same in both revisions and run with revision A's
own-checks-b: hierarchy-b
	@status=0; \
	for target in check-reset-x check-slvt check-scan-shift check-flat-timing check-utilization check-top-views; do \
	  echo "=== $$target (revision B)"; \
	  $(MAKE) --no-print-directory $$target CHECK_FLOW=$(FLOW_B) RESET_X_NETLISTS="$(FINAL_NETLISTS_B)" || { status=1; echo "--- $$target: FAIL"; }; \
	done; \
	exit $$status

# Sign-off of both revisions. A top's levels check reads its partitions' runs, so each top's run
# waits for the runs of its own partitions, and revision B's top waits for revision A's; the other
# runs and the own checks stand side by side,
# SIGNOFF_PARALLEL at a time, each run on a fixed number of cores (SIGNOFF_CORES, or
# SIGNOFF_CORES_<configuration>), so that the whole of it fits in a working day: one after another
# the six runs took about eight hours. Every run starts even when an earlier one fails; each one's
# exit status and log are kept beside its folder.
# The sign-off runs share no line with $(MAKE), which make -n would execute.
SIGNOFF_CONFIGS := clp_lane clp_remap clp_top clp_lane_seal_residue clp_lane_zero_base clp_top_b
SIGNOFF_DIR := build/signoff
SIGNOFF_PARALLEL := 6
SIGNOFF_CORES := 3
SIGNOFF_CORES_clp_top := 8
SIGNOFF_CORES_clp_top_b := 8
signoff_cores = $(or $(SIGNOFF_CORES_$(1)),$(SIGNOFF_CORES))

.PHONY: signoff-runs
signoff: final handoff eco top-b
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.status
	@$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) signoff-runs
	@cat $(SIGNOFF_DIR)/own_checks_a.log $(SIGNOFF_DIR)/own_checks_b.log
	@for file in $(SIGNOFF_DIR)/*.status; do echo "$$file: $$(cat $$file)"; done
	@! grep -qvx 0 $(SIGNOFF_DIR)/*.status

signoff-runs: $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_DIR)/$(config).status) $(SIGNOFF_DIR)/own_checks_b.status

# the own checks (flat timing runs three sessions of the whole hierarchy) end before the first top's run
$(SIGNOFF_DIR)/clp_top.status: $(SIGNOFF_DIR)/clp_lane.status $(SIGNOFF_DIR)/clp_remap.status \
  $(SIGNOFF_DIR)/own_checks_b.status
# the two tops' runs go one after the other: a top's run took up to 24 GB, and the two side by side
# on this machine's 47 GB were stopped by the kernel's OOM killer (runs/release.rst)
$(SIGNOFF_DIR)/clp_top_b.status: $(SIGNOFF_DIR)/clp_lane_zero_base.status $(SIGNOFF_DIR)/clp_remap.status \
  $(SIGNOFF_DIR)/clp_top.status

$(SIGNOFF_DIR)/%.status: FORCE
	@echo "signoff run signoff/$*.toml -j $(call signoff_cores,$*) (log $(SIGNOFF_DIR)/$*.log)"
	@signoff run -j $(call signoff_cores,$*) signoff/$*.toml --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; \
	  echo $$? > $@; tail -n 3 $(SIGNOFF_DIR)/$*.log

# the own checks of both hierarchies, one after the other, beside the sign-off runs
$(SIGNOFF_DIR)/own_checks_a.status: FORCE
	@$(MAKE) --no-print-directory own-checks > $(SIGNOFF_DIR)/own_checks_a.log 2>&1; echo $$? > $@

$(SIGNOFF_DIR)/own_checks_b.status: $(SIGNOFF_DIR)/own_checks_a.status
	@$(MAKE) --no-print-directory own-checks-b > $(SIGNOFF_DIR)/own_checks_b.log 2>&1; echo $$? > $@
