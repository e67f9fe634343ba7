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
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE)/$(1) < $$$$patch || exit 1; \
	done
	@touch $$@

eco-sources: $(ECO_TREE)/$(1)/.applied
endef

# each step's patches, and those of the steps before it
eco_patches = $(foreach step,$(1),$(sort $(wildcard eco/$(step)/*.patch)))
$(eval $(call eco_tree_rules,seal_residue,$(call eco_patches,seal_residue)))
$(eval $(call eco_tree_rules,zero_base,$(call eco_patches,seal_residue zero_base)))
