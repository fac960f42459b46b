# the top level: the routed partitions as blocks, then a partition's stages, with the top's own scripts where the L
# outline and the hardened partitions need them

TOP := ormara_acl
TOP_PYTHON := PYTHONPATH=flow python3
TOP_COMMON := $(LAYOUT_COMMON) flow/slots.toml flow/$(TOP).toml flow/top/open.tcl flow/top/partitions.tcl \
  tools/top_hooks.tcl
TOP_STAGES := $(STAGES) $(ROUTE_STAGES)

PARTITION_LEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
PARTITION_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS), \
  $(BUILD)/$(level)/views/$(level)_$(corner).lib))
PARTITION_COPIES := $(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS), \
  $(BUILD)/$(TOP)/partitions/$(level)_$(corner).lib))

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
SCRIPT_stitch := flow/top/stitch.tcl
SCRIPT_cts := flow/top/cts.tcl
SCRIPT_groute := flow/top/groute.tcl
SCRIPT_route := flow/top/route.tcl
SCRIPT_mend := flow/top/mend.tcl
SCRIPT_final := flow/top/final.tcl

TOP_TIMING := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc flow/constraints.tcl flow/top/constraints.tcl \
  flow/report.tcl flow/top/latency.tcl flow/top/modes.tcl
TOP_INPUTS_floorplan := $(BUILD)/$(TOP)/partitions.stamp $(BUILD)/$(TOP)/synth.stamp $(PARTITION_LEFS)
TOP_INPUTS_pins := flow/pins.py
TOP_INPUTS_grid := flow/grid.py
TOP_INPUTS_place := flow/place.tcl constraints/$(TOP).func.sdc flow/checks.tcl flow/top/picture.tcl flow/fanout_tree.tcl
TOP_INPUTS_stitch := constraints/$(TOP).func.sdc flow/constraints.tcl flow/top/constraints.tcl flow/port_buffers.tcl
TOP_INPUTS_cts := $(TOP_TIMING) flow/top/tree_lock.tcl
TOP_INPUTS_groute := $(TOP_TIMING) flow/top/congestion.py flow/top/tree_lock.tcl
TOP_INPUTS_route := $(TOP_TIMING) flow/route_checks.tcl flow/route_and_fill.tcl
TOP_INPUTS_mend := $(TOP_TIMING) flow/clock_mend.tcl flow/route_checks.tcl flow/route_and_fill.tcl \
  scripts/clock_parasitics.tcl
TOP_INPUTS_final := $(TOP_TIMING) $(BUILD)/$(TOP)/scan_chains.txt flow/top/chains.tcl flow/top/stream.py \
  flow/top/picture.tcl $(PARTITION_GDS)

TOP_OUTPUTS_place := $(BUILD)/$(TOP)/$(TOP).png
TOP_OUTPUTS_stitch := $(BUILD)/$(TOP)/scan_chains.txt
TOP_OUTPUTS_groute := $(BUILD)/$(TOP)/groute.guide $(BUILD)/$(TOP)/groute.channel.txt
TOP_OUTPUTS_route := $(BUILD)/$(TOP)/route.drc.rpt
TOP_OUTPUTS_final := $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/views/$(TOP).v $(BUILD)/$(TOP)/final.gds \
  $(BUILD)/$(TOP)/$(TOP)_final.png

# the clock mend reads the routed wires as sign-off extracts them
TOP_ROUTE_SPEF := $(BUILD)/$(TOP)/route.spef
TOP_BEFORE_mend := DEF=$(BUILD)/$(TOP)/route.def \
  $(call clock_parasitics,$(BUILD),$(TOP),$(PARTITIONS),$(TOP_ROUTE_SPEF),$(BUILD)/$(TOP)/route.extraction.log) &&
TOP_AFTER_place := $(call picture,$(TOP),flow/top/picture.tcl,$(BUILD)/$(TOP)/picture.log) &&
TOP_AFTER_groute := $(TOP_PYTHON) flow/top/congestion.py $(BUILD)/$(TOP)/groute.guide $(BUILD)/$(TOP)/groute.def \
  > $(BUILD)/$(TOP)/groute.channel.txt && tail -1 $(BUILD)/$(TOP)/groute.channel.txt &&
TOP_AFTER_final := $(call stream,$(TOP),flow/top/stream.py,$(BUILD)/$(TOP)/stream.log) && \
  FROM=final $(call picture,$(TOP),flow/top/picture.tcl,$(BUILD)/$(TOP)/picture.final.log) && \
  python3 flow/cell_counts.py $(BUILD)/$(TOP)/views/$(TOP).v > $(BUILD)/$(TOP)/final.counts.txt &&

.PHONY: partitions-$(TOP) views-$(TOP) $(foreach stage,$(TOP_STAGES),$(stage)-$(TOP))

# the routed partitions' views, with the constant outputs that their timing models leave without an arc
$(BUILD)/$(TOP)/partitions.stamp: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.stamp) $(PARTITION_LEFS) \
  $(PARTITION_VIEWS) flow/top/partition_views.tcl flow/libraries.tcl FORCE
	@$(STAMP) check $@ $(PARTITION_COPIES) -- $(filter-out FORCE,$^) || { \
	  start=$$(date +%s) && echo "partitions $(TOP)" && mkdir -p $(BUILD)/$(TOP)/partitions && \
	  $(foreach level,$(PARTITIONS), \
	    $(call layout,$(level),flow/top/partition_views.tcl,$(BUILD)/$(TOP)/partitions.$(level).log) &&) \
	  echo "partitions $(TOP): $$(( $$(date +%s) - start )) s" && \
	  $(STAMP) write $@ $(PARTITION_COPIES) -- $(filter-out FORCE,$^); }
partitions-$(TOP): $(BUILD)/$(TOP)/partitions.stamp

define top_stage
$(BUILD)/$(TOP)/$(1).stamp: $(if $(filter floorplan,$(1)),,$(BUILD)/$(TOP)/$(PREVIOUS_$(1)).stamp) $(TOP_INPUTS_$(1)) \
  $(PYTHON_$(1)) $(SCRIPT_$(1)) $(TOP_COMMON) FORCE
	@$(STAMP) check $$@ $(BUILD)/$(TOP)/$(1).odb $(BUILD)/$(TOP)/$(1).def $(TOP_OUTPUTS_$(1)) -- $$(filter-out FORCE,$$^) || { \
	  start=$$$$(date +%s) && echo "$(1) $(TOP)" && \
	  $(if $(PYTHON_$(1)),$(TOP_PYTHON) $(PYTHON_$(1)) &&) \
	  $(TOP_BEFORE_$(1)) \
	  STAGE=$(1) FROM=$(PREVIOUS_$(1)) $(if $(CORNERS_$(1)),CORNERS="$(CORNERS_$(1))") \
	    $(call layout,$(TOP),$(SCRIPT_$(1)),$(BUILD)/$(TOP)/$(1).log) && \
	  $(TOP_AFTER_$(1)) \
	  echo "$(1) $(TOP): $$$$(( $$$$(date +%s) - start )) s" && \
	  $(STAMP) write $$@ $(BUILD)/$(TOP)/$(1).odb $(BUILD)/$(TOP)/$(1).def $(TOP_OUTPUTS_$(1)) -- $$(filter-out FORCE,$$^); }
$(1)-$(TOP): $(BUILD)/$(TOP)/$(1).stamp
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# hand-off views of the routed top: abstract and constraints once, parasitics and timing model by corner, beside
# the netlist that the final stage writes
TOP_HANDOFF := $(BUILD)/$(TOP)/views
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/$(TOP).lef $(TOP_HANDOFF)/$(TOP).v $(TOP_HANDOFF)/$(TOP).sdc \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/$(TOP)_$(corner).lib $(TOP_HANDOFF)/$(TOP)_$(corner).spef)
$(BUILD)/$(TOP)/views.stamp: $(BUILD)/$(TOP)/final.stamp flow/top/handoff.tcl flow/top/abstract.py flow/top/views.tcl \
  $(TOP_COMMON) constraints/$(TOP).func.sdc flow/report.tcl FORCE
	@$(STAMP) check $@ $(TOP_HANDOFF_FILES) -- $(filter-out FORCE,$^) || { \
	  start=$$(date +%s) && echo "views $(TOP)" && mkdir -p $(TOP_HANDOFF) && \
	  STAGE=handoff FROM=final $(call layout,$(TOP),flow/top/handoff.tcl,$(BUILD)/$(TOP)/handoff.log) && \
	  $(TOP_PYTHON) flow/top/abstract.py $(TOP_HANDOFF)/$(TOP).lef && \
	  $(foreach corner,$(VIEW_CORNERS),STAGE=views FROM=final CORNERS=$(corner) \
	    $(call layout,$(TOP),flow/top/views.tcl,$(BUILD)/$(TOP)/views.$(corner).log) &&) \
	  echo "views $(TOP): $$(( $$(date +%s) - start )) s" && \
	  $(STAMP) write $@ $(TOP_HANDOFF_FILES) -- $(filter-out FORCE,$^); }
views-$(TOP): $(BUILD)/$(TOP)/views.stamp

# the floorplan and scan targets of every placed level, and the checker's own test on bad inputs
.PHONY: check-floorplan test-floorplan
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.stamp)
	python3 scripts/check_floorplan.py $(addprefix --lef ,$(PARTITION_LEFS)) $(LEVELS)
test-floorplan:
	python3 -m pytest -q tests/floorplan
