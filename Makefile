SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := acl_column acl_head ormara_acl
PARTITIONS := acl_column acl_head
STAGES := floorplan scan pins macros taps grid place
BUILD := build

# threshold flavours, in the order synthesis and layout read them
VT := RVT LVT
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME VT THREADS

include tools/flow.mk

STAMP := python3 flow/stamp.py
RTL := $(sort $(wildcard rtl/*.sv))
BLACKBOXES_ormara_acl := acl_head acl_column

# each stage reads the database of the one before
PREVIOUS_floorplan := synth
PREVIOUS_scan := floorplan
PREVIOUS_pins := scan
PREVIOUS_macros := pins
PREVIOUS_taps := macros
PREVIOUS_grid := taps
PREVIOUS_place := grid

LAYOUT_COMMON := flow/libraries.tcl flow/open.tcl flow/save.tcl flow/plan.py tools/flow.mk
OUTPUTS_place = $(BUILD)/$(1)/$(1).png $(BUILD)/$(1)/place.v
INPUTS_place = constraints/$(1).func.sdc flow/checks.tcl flow/picture.tcl flow/cell_counts.py

.PHONY: FORCE synth place $(foreach level,$(LEVELS),synth-$(level) $(foreach stage,$(STAGES),$(stage)-$(level)))

synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(PARTITIONS),place-$(level))

# synthesis, rerun when the content of its inputs changes
define synth_stage
$(BUILD)/$(1)/synth.stamp: $(RTL) constraints/$(1).func.sdc tools/synth.tcl tools/flow.mk flow/libraries.tcl FORCE
	@$(STAMP) check $$@ $(BUILD)/$(1)/synth/$(1).v -- $$(filter-out FORCE,$$^) || { \
	  start=$$$$(date +%s) && echo "synth $(1)" && \
	  $(call synthesize,$(1),$(BUILD)/$(1)/synth,$(BLACKBOXES_$(1))) && \
	  python3 flow/cell_counts.py $(BUILD)/$(1)/synth/$(1).v | tee $(BUILD)/$(1)/synth/counts.txt && \
	  echo "synth $(1): $$$$(( $$$$(date +%s) - start )) s" && \
	  $(STAMP) write $$@ $(BUILD)/$(1)/synth/$(1).v -- $$(filter-out FORCE,$$^); }
synth-$(1): $(BUILD)/$(1)/synth.stamp
endef

# layout stages: an optional computation in python, then the stage's script, each saving a database and a DEF
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(PREVIOUS_$(2)).stamp flow/$(2).tcl $(wildcard flow/$(2).py) flow/$(1).toml \
  $(LAYOUT_COMMON) $(call INPUTS_$(2),$(1)) FORCE
	@$(STAMP) check $$@ $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(call OUTPUTS_$(2),$(1)) -- $$(filter-out FORCE,$$^) || { \
	  start=$$$$(date +%s) && echo "$(2) $(1)" && \
	  $(if $(wildcard flow/$(2).py),python3 flow/$(2).py $(1) &&) \
	  STAGE=$(2) FROM=$(PREVIOUS_$(2)) $(call layout,$(1),flow/$(2).tcl,$(BUILD)/$(1)/$(2).log) && \
	  $(if $(filter place,$(2)),$(call picture,$(1),flow/picture.tcl,$(BUILD)/$(1)/picture.log) && \
	    python3 flow/cell_counts.py $(BUILD)/$(1)/place.v > $(BUILD)/$(1)/place.counts.txt &&) \
	  echo "$(2) $(1): $$$$(( $$$$(date +%s) - start )) s" && \
	  $(STAMP) write $$@ $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(call OUTPUTS_$(2),$(1)) -- $$(filter-out FORCE,$$^); }
$(2)-$(1): $(BUILD)/$(1)/$(2).stamp
endef

$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))
$(foreach level,$(PARTITIONS),$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# the top level on its L outline
-include flow/top.mk
