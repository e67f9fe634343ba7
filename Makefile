THREADS ?= 4
# the thread counts of the stages that made the recorded databases (read from their logs): a
# stage repeats its result exactly only at the count it ran with. LEVEL=N pins a level's stages,
# LEVEL.STAGE=N one stage; a stage not listed runs with THREADS
PINNED_THREADS := clp_lane=8 clp_lane.floorplan=4 clp_remap=4 clp_remap.cts=7 clp_remap.route=7 clp_top=8 \
  clp_lane_seal_residue=4 clp_lane_zero_base=4 clp_top_b=4
pinned = $(patsubst $(1)=%,%,$(filter $(1)=%,$(PINNED_THREADS)))
stage_threads = $(or $(call pinned,$(1).$(2)),$(call pinned,$(1)),$(THREADS))
LEVELS := clp_lane clp_remap clp_top
PARTITIONS := clp_lane clp_remap
BUILD := build/flow
CORNERS := SS TT FF

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
export THREADS

OPENROAD := openroad -no_init -exit
GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit

RTL_common := rtl/common/clp_pkg.sv $(filter-out rtl/common/clp_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_clp_lane := $(RTL_common) $(sort $(wildcard rtl/lane/*.sv))
RTL_clp_remap := $(RTL_common) $(sort $(wildcard rtl/remap/*.sv))
# the partitions are black boxes at the top, but slang resolves their whole hierarchy
RTL_clp_top := $(RTL_common) $(sort $(wildcard rtl/top/*.sv)) $(filter-out $(RTL_common),$(RTL_clp_lane) $(RTL_clp_remap))

FLOW_common := flow/lib/settings.tcl flow/lib/flow.tcl
VIEWS_clp_top := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef $(foreach corner,$(CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib))
SYNTH_INPUTS = flow/lib/settings.tcl flow/lib/synth.tcl flow/$(1)/setup.tcl $(RTL_$(1))
FLOORPLAN_INPUTS = $(BUILD)/$(1)/synth.v $(FLOW_common) flow/lib/scan.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl $(wildcard flow/$(1)/pdn.tcl) \
  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc $(VIEWS_$(1))
PLACE_INPUTS = $(BUILD)/$(1)/floorplan.odb $(FLOW_common) flow/lib/scan.tcl flow/lib/place.tcl \
  $(wildcard flow/$(1)/spares.tcl flow/$(1)/place_repair.tcl) flow/$(1)/setup.tcl constraints/$(1).func.sdc $(VIEWS_$(1))

# a stage reruns when the content of its inputs changes: its stamp is rewritten only then.
# A stage that was cut off (a STAMP.sha.running marker left by run) is run again: its
# script may have written its target before it ended
define stamp
@mkdir -p $(@D)
@cat $(1) > /dev/null
@if [ -e $@.running ]; then rm -f $@ $@.running; fi
@sha256sum $(1) | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
@echo "$(1) $(2)"
@$(if $(filter %.sha,$<),touch $<.running &&) $(3) > $(BUILD)/$(2)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(2)/$(1).log; exit 1; }
@$(if $(filter %.sha,$<),rm -f $<.running)
endef

.DELETE_ON_ERROR:
# the partitions' views (LEF and one Liberty per corner) come from their final layouts, in mk/backend.mk
.PHONY: FORCE synth floorplan place abstract ci-flow check-floorplan check-floorplan-ci test-floorplan-bad clean-flow

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png

$(BUILD)/$(1)/synth.sha: FORCE
	$$(call stamp,$(call SYNTH_INPUTS,$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	$$(call run,synth,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) RTL="$(RTL_$(1))" yosys -c flow/lib/synth.tcl)

$(BUILD)/$(1)/floorplan.sha: $(call FLOORPLAN_INPUTS,$(1)) FORCE
	$$(call stamp,$(call FLOORPLAN_INPUTS,$(1)))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$$(call run,floorplan,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) THREADS=$(call stage_threads,$(1),floorplan) $(OPENROAD) -threads $(call stage_threads,$(1),floorplan) flow/lib/floorplan.tcl)

$(BUILD)/$(1)/place.sha: $(call PLACE_INPUTS,$(1)) FORCE
	$$(call stamp,$(call PLACE_INPUTS,$(1)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	$$(call run,place,$(1),DESIGN=$(1) OUT=$(BUILD)/$(1) THREADS=$(call stage_threads,$(1),place) $(OPENROAD) -threads $(call stage_threads,$(1),place) $(firstword $(wildcard flow/$(1)/place_repair.tcl) flow/lib/place.tcl))

$(BUILD)/$(1)/image.sha: $(BUILD)/$(1)/place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/place.odb flow/lib/image.tcl)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/image.sha
	$$(call run,image,$(1),OUT=$(BUILD)/$(1) STAGE=place $(GUI) flow/lib/image.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(foreach level,$(PARTITIONS),handoff-$(level))

# lane through placement; the flow stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
ci-flow: $(BUILD)/clp_lane/place.odb

check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
	@for level in $(LEVELS); do \
	  DESIGN=$$level DB=$(BUILD)/$$level/place.odb $(OPENROAD) scripts/check_floorplan.tcl || exit 1; \
	done

check-floorplan-ci: $(BUILD)/clp_lane/place.odb test-floorplan-bad
	@DESIGN=clp_lane DB=$(BUILD)/clp_lane/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the checker must reject a floorplan that breaks the targets
test-floorplan-bad:
	@mkdir -p $(BUILD)/clp_lane
	@if DESIGN=clp_lane DB=tests/cases/floorplan_bad.def SETTINGS=tests/cases/floorplan_bad.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/clp_lane/floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/clp_lane/floorplan_bad.log; echo "check_floorplan accepted tests/cases/floorplan_bad.def"; exit 1; \
	elif grep "^FLOORPLAN FAIL" $(BUILD)/clp_lane/floorplan_bad.log && \
	     grep -q "^FLOORPLAN FAIL clock gate u_compress.gate1 has SE off scan_en" $(BUILD)/clp_lane/floorplan_bad.log; then \
	  echo "check_floorplan rejected tests/cases/floorplan_bad.def as expected"; \
	else \
	  cat $(BUILD)/clp_lane/floorplan_bad.log; echo "check_floorplan stopped on tests/cases/floorplan_bad.def without a finding"; exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD)

include mk/project.mk mk/checks.mk

include mk/backend.mk
include mk/eco.mk
include mk/handoff.mk
include mk/forwarded.mk
