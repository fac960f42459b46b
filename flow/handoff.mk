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

# The constraint files count the port budgets from the mean clock arrival at the level's registers, which the
# sign-off command's own procedures measure, so a timer without that command cannot read them. Each level and
# stepping is therefore opened in the router as its final stage opens it, and every mode is read there and written
# back with the budgets against a register's clock pin. The session fails when a written file still calls those
# procedures, lacks a clock or port delay, or times the level at the slow corner differently from the files.
# $(1) stepping, $(2) level
define handoff_constraints
BUILD_ROOT=$(HANDOFF_TREE_$(1)) OPEN=$(if $(filter $(TOP),$(2)),flow/top/open.tcl,flow/open.tcl) FROM=final \
  CORNERS="$(CORNERS_final)" HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) SDC_func="$(call handoff_sdc_$(1),$(2),func)" \
  SDC_shift="$(call handoff_sdc_$(1),$(2),shift)" \
  $(call layout,$(2),flow/handoff_sdc.tcl,$(HANDOFF_TREE_$(1))/$(2)/handoff_sdc.log) && \
grep '^sdc ' $(HANDOFF_TREE_$(1))/$(2)/handoff_sdc.log | sed 's/^/$(1): /'
endef

# $(1) stepping, $(2) level
define handoff_views
mkdir -p $(HANDOFF)/$(1)/$(2) && \
cp $(HANDOFF_TREE_$(1))/$(2)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds && \
cp $(HANDOFF_TREE_$(1))/$(2)/views/$(2).lef $(HANDOFF_TREE_$(1))/$(2)/views/$(2).v $(HANDOFF)/$(1)/$(2)/ && \
$(foreach corner,$(VIEW_CORNERS),cp $(call handoff_lib,$(HANDOFF_TREE_$(1)),$(2),$(corner)) \
  $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib &&) \
$(foreach corner,$(SPEF_CORNERS),cp $(HANDOFF_TREE_$(1))/$(2)/views/$(2)_$(corner).spef $(HANDOFF)/$(1)/$(2)/ &&) \
$(call handoff_constraints,$(1),$(2)) &&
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
