# the top level: views of the placed partitions, then a partition's stages, with the top's own scripts where the L
# outline and the hardened partitions need them

TOP := ormara_acl
TOP_PYTHON := PYTHONPATH=flow python3
TOP_COMMON := $(LAYOUT_COMMON) flow/slots.toml flow/$(TOP).toml

PYTHON_floorplan := flow/top/floorplan.py
PYTHON_pins := flow/top/boundary_pins.py
PYTHON_grid := flow/top/power_grid.py
SCRIPT_floorplan := flow/top/floorplan.tcl
SCRIPT_scan := flow/top/scan.tcl
SCRIPT_pins := flow/pins.tcl
SCRIPT_macros := flow/top/macros.tcl
SCRIPT_taps := flow/taps.tcl
SCRIPT_grid := flow/top/grid.tcl
SCRIPT_place := flow/top/place.tcl
TOP_INPUTS_floorplan := $(BUILD)/$(TOP)/abstract.stamp $(BUILD)/$(TOP)/synth.stamp
TOP_INPUTS_pins := flow/pins.py
TOP_INPUTS_grid := flow/grid.py
TOP_INPUTS_place := flow/place.tcl constraints/$(TOP).func.sdc flow/checks.tcl flow/top/picture.tcl
TOP_OUTPUTS_place := $(BUILD)/$(TOP)/$(TOP).png
TOP_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(TOP)/abstract/$(level).lef $(BUILD)/$(TOP)/abstract/$(level).lib)

.PHONY: abstract-$(TOP) place-$(TOP)

# abstracts: each partition's outline, pins and blocked layers from its placed database
$(BUILD)/$(TOP)/abstract.stamp: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/place.stamp constraints/$(level).func.sdc) \
  flow/top/abstract.tcl flow/libraries.tcl FORCE
	@$(STAMP) check $@ $(TOP_VIEWS) -- $(filter-out FORCE,$^) || { \
	  start=$$(date +%s) && echo "abstract $(TOP)" && mkdir -p $(BUILD)/$(TOP)/abstract && \
	  $(foreach level,$(PARTITIONS),$(call layout,$(level),flow/top/abstract.tcl,$(BUILD)/$(TOP)/abstract.$(level).log) &&) \
	  echo "abstract $(TOP): $$(( $$(date +%s) - start )) s" && \
	  $(STAMP) write $@ $(TOP_VIEWS) -- $(filter-out FORCE,$^); }
abstract-$(TOP): $(BUILD)/$(TOP)/abstract.stamp

define top_stage
$(BUILD)/$(TOP)/$(1).stamp: $(if $(filter floorplan,$(1)),,$(BUILD)/$(TOP)/$(PREVIOUS_$(1)).stamp) $(TOP_INPUTS_$(1)) \
  $(PYTHON_$(1)) $(SCRIPT_$(1)) $(TOP_COMMON) FORCE
	@$(STAMP) check $$@ $(BUILD)/$(TOP)/$(1).odb $(BUILD)/$(TOP)/$(1).def $(TOP_OUTPUTS_$(1)) -- $$(filter-out FORCE,$$^) || { \
	  start=$$$$(date +%s) && echo "$(1) $(TOP)" && \
	  $(if $(PYTHON_$(1)),$(TOP_PYTHON) $(PYTHON_$(1)) &&) \
	  STAGE=$(1) FROM=$(PREVIOUS_$(1)) $(call layout,$(TOP),$(SCRIPT_$(1)),$(BUILD)/$(TOP)/$(1).log) && \
	  $(if $(filter place,$(1)),$(call picture,$(TOP),flow/top/picture.tcl,$(BUILD)/$(TOP)/picture.log) &&) \
	  echo "$(1) $(TOP): $$$$(( $$$$(date +%s) - start )) s" && \
	  $(STAMP) write $$@ $(BUILD)/$(TOP)/$(1).odb $(BUILD)/$(TOP)/$(1).def $(TOP_OUTPUTS_$(1)) -- $$(filter-out FORCE,$$^); }
$(1)-$(TOP): $(BUILD)/$(TOP)/$(1).stamp
endef

$(foreach stage,$(STAGES),$(eval $(call top_stage,$(stage))))

# the floorplan and scan targets of every placed level, and the checker's own test on bad inputs
.PHONY: check-floorplan test-floorplan
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.stamp)
	python3 scripts/check_floorplan.py $(LEVELS)
test-floorplan:
	python3 -m pytest -q tests/floorplan
