# Revision B sources. The ECOs' RTL, bench, model and document changes are patches in eco/,
# applied in order to a copy of the checkout's sources, so that rtl/ stays revision A.
# build/eco/seal_residue holds revision A with ECO 1, build/eco/zero_base revision A with
# ECO 1 and then ECO 2 (revision B).
ECO_STEPS := seal_residue zero_base
ECO_SOURCES := rtl tb model sim tests doc designs constraints
ECO_TREE := build/eco

.PHONY: eco-sources

define eco_tree_rules
$(ECO_TREE)/$(1).sha: FORCE
	$$(call stamp,$$(shell find $(ECO_SOURCES) -type f | sort) $(2))

$(ECO_TREE)/$(1)/.applied: $(ECO_TREE)/$(1).sha
	@rm -rf $(ECO_TREE)/$(1)
	@mkdir -p $(ECO_TREE)/$(1)
	@cp -r $(ECO_SOURCES) $(ECO_TREE)/$(1)/
	@for patch in $(2); do \
	  echo "eco: $(1) <- $$$$patch"; \
	  out=$$$$(patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE)/$(1) < $$$$patch 2>&1) || { echo "$$$$out"; exit 1; }; \
	  if echo "$$$$out" | grep -v '^patching file ' | grep -q .; then \
	    echo "$$$$out"; echo "eco: $$$$patch does not apply exactly"; exit 1; \
	  fi; \
	done
	@touch $$@

eco-sources: $(ECO_TREE)/$(1)/.applied
endef

# each step's patches, and those of the steps before it
eco_patches = $(foreach step,$(1),$(sort $(wildcard eco/$(step)/*.patch)))
$(eval $(call eco_tree_rules,seal_residue,$(call eco_patches,seal_residue)))
$(eval $(call eco_tree_rules,zero_base,$(call eco_patches,seal_residue zero_base)))

# Revision B layouts. Each step's lane RTL is synthesized as the lane's is, and the ECO stage
# patches the routed database of the step before it (revision A's lane for the first) towards
# that netlist in build/flow/clp_lane_STEP, where the fix, final and view stages follow.
.PHONY: eco signoff-eco

eco_rtl = $(ECO_TREE)/$(1)/rtl/common/clp_pkg.sv \
  $(filter-out %/clp_pkg.sv,$(sort $(shell ls $(ECO_TREE)/$(1)/rtl/common/*.sv))) \
  $(sort $(shell ls $(ECO_TREE)/$(1)/rtl/lane/*.sv))
ECO_STAGE_INPUTS = $(FLOW_common) flow/lib/eco.tcl flow/lib/eco.py flow/lib/eco_netlist.tcl \
  flow/clp_lane/eco.tcl flow/clp_lane/setup.tcl
ECO_REPAIR_INPUTS = $(FLOW_common) flow/lib/fix.tcl flow/lib/fix_route.tcl flow/clp_lane/fix_eco.tcl flow/lib/extract.tcl flow/lib/port_skew.tcl \
  flow/clp_lane/setup.tcl constraints/clp_lane.func.sdc
ECO_FINAL_INPUTS = $(FLOW_common) flow/lib/final.tcl flow/lib/gds.py flow/clp_lane/setup.tcl \
  constraints/clp_lane.func.sdc
ECO_VIEW_INPUTS = $(FLOW_common) flow/lib/views.tcl flow/clp_lane/setup.tcl constraints/clp_lane.func.sdc

# the lane's design description, with its sources and bench in the step's tree
$(ECO_TREE)/%/clp_lane.json: $(ECO_TREE)/%/.applied scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_TREE)/$*/designs/clp_lane.json $(ECO_TREE)/$* > $@

# step, database it starts from, the rule that makes that database. Revision A's lane is
# frozen: its database is hashed into the first step's stamp but never made again here, since
# its stages' stamps follow flow files that have changed since it was built
define eco_flow_rules
$(BUILD)/clp_lane_$(1)/synth.sha: $(ECO_TREE)/$(1)/.applied FORCE
	$$(call stamp,flow/lib/settings.tcl flow/lib/synth.tcl flow/clp_lane/setup.tcl $$(call eco_rtl,$(1)))

$(BUILD)/clp_lane_$(1)/synth.v: $(BUILD)/clp_lane_$(1)/synth.sha
	$$(call run,synth,clp_lane_$(1),DESIGN=clp_lane OUT=$(BUILD)/clp_lane_$(1) RTL="$$(call eco_rtl,$(1))" yosys -c flow/lib/synth.tcl)

$(BUILD)/clp_lane_$(1)/eco.sha: $(BUILD)/clp_lane_$(1)/synth.v $(3) $(ECO_STAGE_INPUTS) FORCE
	$$(call stamp,$(BUILD)/clp_lane_$(1)/synth.v $(2) $(ECO_STAGE_INPUTS))

$(BUILD)/clp_lane_$(1)/route.odb: $(BUILD)/clp_lane_$(1)/eco.sha
	$$(call run,eco,clp_lane_$(1),DESIGN=clp_lane OUT=$(BUILD)/clp_lane_$(1) ECO=$(1) ECO_START=$(2) THREADS=$(call stage_threads,clp_lane_$(1),eco) $(OPENROAD) -threads $(call stage_threads,clp_lane_$(1),eco) flow/clp_lane/eco.tcl)

$(BUILD)/clp_lane_$(1)/fix.sha: $(BUILD)/clp_lane_$(1)/route.odb $(ECO_REPAIR_INPUTS) FORCE
	$$(call stamp,$(BUILD)/clp_lane_$(1)/route.odb $(ECO_REPAIR_INPUTS))

$(BUILD)/clp_lane_$(1)/fix.odb: $(BUILD)/clp_lane_$(1)/fix.sha
	$$(call run,fix,clp_lane_$(1),DESIGN=clp_lane OUT=$(BUILD)/clp_lane_$(1) FROZEN_TREE=1 ECO=$(1) FIX_SETTINGS=flow/clp_lane/fix_eco.tcl THREADS=$(call stage_threads,clp_lane_$(1),fix) $(OPENROAD) -threads $(call stage_threads,clp_lane_$(1),fix) flow/lib/fix.tcl)

$(BUILD)/clp_lane_$(1)/final.sha: $(BUILD)/clp_lane_$(1)/fix.odb $(ECO_FINAL_INPUTS) FORCE
	$$(call stamp,$(BUILD)/clp_lane_$(1)/fix.odb $(ECO_FINAL_INPUTS))

$(BUILD)/clp_lane_$(1)/final.gds: $(BUILD)/clp_lane_$(1)/final.sha
	$$(call run,final,clp_lane_$(1),DESIGN=clp_lane OUT=$(BUILD)/clp_lane_$(1) FROM=fix THREADS=$(call stage_threads,clp_lane_$(1),final) $(OPENROAD) -threads $(call stage_threads,clp_lane_$(1),final) flow/lib/final.tcl)

$(BUILD)/clp_lane_$(1)/final.odb $(BUILD)/clp_lane_$(1)/final.v $(BUILD)/clp_lane_$(1)/final.sdc: $(BUILD)/clp_lane_$(1)/final.gds

$(BUILD)/clp_lane_$(1)/handoff.sha: $(BUILD)/clp_lane_$(1)/final.odb $(ECO_VIEW_INPUTS) FORCE
	$$(call stamp,$(BUILD)/clp_lane_$(1)/final.odb $(ECO_VIEW_INPUTS))

$(BUILD)/clp_lane_$(1)/clp_lane.lef: $(BUILD)/clp_lane_$(1)/handoff.sha
	$$(call run,views_FF,clp_lane_$(1),DESIGN=clp_lane OUT=$(BUILD)/clp_lane_$(1) CORNER=FF THREADS=$(call stage_threads,clp_lane_$(1),views_FF) $(OPENROAD) -threads $(call stage_threads,clp_lane_$(1),views_FF) flow/lib/views.tcl)
	$$(call run,views_TT,clp_lane_$(1),DESIGN=clp_lane OUT=$(BUILD)/clp_lane_$(1) CORNER=TT THREADS=$(call stage_threads,clp_lane_$(1),views_TT) $(OPENROAD) -threads $(call stage_threads,clp_lane_$(1),views_TT) flow/lib/views.tcl)
	$$(call run,views_SS,clp_lane_$(1),DESIGN=clp_lane OUT=$(BUILD)/clp_lane_$(1) CORNER=SS THREADS=$(call stage_threads,clp_lane_$(1),views_SS) $(OPENROAD) -threads $(call stage_threads,clp_lane_$(1),views_SS) flow/lib/views.tcl)

$(foreach corner,$(CORNERS),$(BUILD)/clp_lane_$(1)/clp_lane_$(corner).lib): $(BUILD)/clp_lane_$(1)/clp_lane.lef

eco: $(BUILD)/clp_lane_$(1)/final.gds $(BUILD)/clp_lane_$(1)/final.v $(BUILD)/clp_lane_$(1)/final.sdc \
  $(BUILD)/clp_lane_$(1)/clp_lane.lef $(ECO_TREE)/$(1)/clp_lane.json
endef
$(eval $(call eco_flow_rules,seal_residue,$(BUILD)/clp_lane/final.odb,$(BUILD)/clp_lane/final.odb))
$(eval $(call eco_flow_rules,zero_base,$(BUILD)/clp_lane_seal_residue/final.odb,$(BUILD)/clp_lane_seal_residue/final.odb))

signoff-eco: eco
	@status=0; \
	for step in $(ECO_STEPS); do \
	  signoff run signoff/clp_lane_$$step.toml --out build/signoff/clp_lane_$$step || status=1; \
	done; \
	exit $$status

# scan shift through each ECO layout's chains, as the ECO stage lists them
.PHONY: check-scan-shift-eco
check-scan-shift-eco: eco
	@scripts/check_scan_shift.sh $(addprefix clp_lane_,$(ECO_STEPS))
