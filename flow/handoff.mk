# hand-off views of both steppings, every level in one folder, and a list of their checksums

HANDOFF := $(BUILD)/handoff
HANDOFF_TREE_a := $(BUILD)
HANDOFF_TREE_b := $(BUILD)/b
SPEF_CORNERS := slow fast

# the partitions' timing models are the copies that the top was signed off with
handoff_lib = $(if $(filter $(TOP),$(2)),$(1)/$(2)/views/$(2)_$(3).lib,$(1)/$(TOP)/partitions/$(2)_$(3).lib)

# each mode's constraints in the order sign-off reads them, the B-stepping's overlays after the level's own
handoff_sdc_a = constraints/$(1).$(2).sdc
handoff_sdc_b = constraints/$(1).$(2).sdc constraints/b_stepping.sdc $(wildcard constraints/$(1).$(2).b_stepping.sdc)

# $(1) stepping, $(2) level
define handoff_views
mkdir -p $(HANDOFF)/$(1)/$(2) && \
cp $(HANDOFF_TREE_$(1))/$(2)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds && \
cp $(HANDOFF_TREE_$(1))/$(2)/views/$(2).lef $(HANDOFF_TREE_$(1))/$(2)/views/$(2).v $(HANDOFF)/$(1)/$(2)/ && \
$(foreach corner,$(VIEW_CORNERS),cp $(call handoff_lib,$(HANDOFF_TREE_$(1)),$(2),$(corner)) \
  $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib &&) \
$(foreach corner,$(SPEF_CORNERS),cp $(HANDOFF_TREE_$(1))/$(2)/views/$(2)_$(corner).spef $(HANDOFF)/$(1)/$(2)/ &&) \
$(foreach mode,func shift,awk 'FNR == 1 {print "# " FILENAME} {print}' $(call handoff_sdc_$(1),$(2),$(mode)) \
  > $(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc &&)
endef

.PHONY: handoff

handoff: final-acl_column final-acl_head final-$(TOP) views-$(TOP)
	$(MAKE) --no-print-directory b-final
	@rm -rf $(HANDOFF) && \
	$(foreach stepping,a b,$(foreach level,$(LEVELS),$(call handoff_views,$(stepping),$(level)))) \
	commit=$$(git rev-parse HEAD) && \
	if ! git diff --quiet HEAD -- || [ -n "$$(git ls-files --others --exclude-standard)" ]; then \
	  commit=$$commit-dirty; \
	fi && \
	cd $(HANDOFF) && { echo "# commit $$commit"; find a b -type f | sort | xargs sha256sum; } > SHA256SUMS.tmp && \
	mv SHA256SUMS.tmp SHA256SUMS && cat SHA256SUMS
