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
	$(call run,final,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) START=$(BUILD)/clp_top BLOCK_VIEWS="$(BLOCK_VIEWS_B)" $(OPENROAD) -threads $(THREADS) flow/clp_top_b/final.tcl)

$(TOP_B)/final.odb $(TOP_B)/final.v $(TOP_B)/final.def $(TOP_B)/final.sdc $(TOP_B)/final.spef: $(TOP_B)/final.gds

$(TOP_B)/handoff.sha: $(TOP_B_VIEW_INPUTS) FORCE
	$(call stamp,$(TOP_B_VIEW_INPUTS))

$(TOP_B)/clp_top.lef: $(TOP_B)/handoff.sha
	$(call run,views_FF,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) CORNER=FF BLOCK_VIEWS="$(BLOCK_VIEWS_B)" $(OPENROAD) -threads $(THREADS) flow/clp_top_b/views.tcl)
	$(call run,views_TT,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) CORNER=TT BLOCK_VIEWS="$(BLOCK_VIEWS_B)" $(OPENROAD) -threads $(THREADS) flow/clp_top_b/views.tcl)
	$(call run,views_SS,clp_top_b,DESIGN=clp_top OUT=$(TOP_B) CORNER=SS BLOCK_VIEWS="$(BLOCK_VIEWS_B)" $(OPENROAD) -threads $(THREADS) flow/clp_top_b/views.tcl)

$(foreach corner,$(CORNERS),$(TOP_B)/clp_top_$(corner).lib): $(TOP_B)/clp_top.lef

# the top's design description in an ECO tree: its sources and the whole block's bench
$(ECO_TREE)/%/clp_top.json: $(ECO_TREE)/%/.applied scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_TREE)/$*/designs/clp_top.json $(ECO_TREE)/$* > $@

top-b: $(TOP_B)/final.gds $(TOP_B)/final.v $(TOP_B)/final.sdc $(TOP_B)/final.spef $(TOP_B)/clp_top.lef \
  $(ECO_TREE)/zero_base/clp_top.json
