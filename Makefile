SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVELS := acl_column acl_head ormara_acl
PARTITIONS := acl_column acl_head
STAGES := floorplan scan pins macros taps grid place
ROUTE_STAGES := stitch cts groute route mend final
BUILD := build

# threshold flavours, in the order synthesis and layout read them
VT := RVT LVT
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME VT THREADS
# the scripts read and write the tree that make builds in
export BUILD_ROOT = $(BUILD)

include tools/flow.mk
# flat timing and the extraction as sign-off extracts, which the B-stepping's views take
include tools/timing.mk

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
PREVIOUS_stitch := place
PREVIOUS_cts := stitch
PREVIOUS_groute := cts
PREVIOUS_route := groute
PREVIOUS_mend := route
PREVIOUS_final := mend

# The B-stepping's tree takes its final stage from the ECO on the A-stepping's routed database (flow/eco.mk).
STEPPING ?= a
ifeq ($(STEPPING),b)
PREVIOUS_final := eco
endif

# from the clock tree on, stages time and repair at the slow and the fast corner; views are written one corner a session
CORNERS_cts := slow fast
CORNERS_groute := slow fast
CORNERS_route := slow fast
CORNERS_mend := slow fast
CORNERS_final := slow fast
VIEW_CORNERS := slow typical fast

LAYOUT_COMMON := flow/libraries.tcl flow/open.tcl flow/save.tcl flow/plan.py flow/slots.toml tools/flow.mk \
  tools/layout_hooks.tcl
OUTPUTS_place = $(BUILD)/$(1)/$(1).png $(BUILD)/$(1)/place.v
INPUTS_place = constraints/$(1).func.sdc flow/checks.tcl flow/picture.tcl flow/cell_counts.py flow/fanout_tree.tcl
AFTER_place = $(call picture,$(1),flow/picture.tcl,$(BUILD)/$(1)/picture.log) && \
  python3 flow/cell_counts.py $(BUILD)/$(1)/place.v > $(BUILD)/$(1)/place.counts.txt &&

TIMING_INPUTS = constraints/$(1).func.sdc flow/constraints.tcl flow/report.tcl flow/fanout_tree.tcl
INPUTS_stitch = constraints/$(1).func.sdc flow/constraints.tcl flow/port_buffers.tcl
OUTPUTS_stitch = $(BUILD)/$(1)/scan_chains.txt
INPUTS_cts = $(TIMING_INPUTS)
INPUTS_groute = $(TIMING_INPUTS)
OUTPUTS_groute = $(BUILD)/$(1)/groute.congestion.rpt
INPUTS_route = $(TIMING_INPUTS) flow/route_checks.tcl flow/route_and_fill.tcl
OUTPUTS_route = $(BUILD)/$(1)/route.drc.rpt
# the clock mend reads the routed wires as sign-off extracts them
INPUTS_mend = $(TIMING_INPUTS) flow/clock_mend.tcl flow/route_checks.tcl flow/route_and_fill.tcl \
  scripts/clock_parasitics.tcl
BEFORE_mend = DEF=$(BUILD)/$(1)/route.def $(call clock_parasitics,$(BUILD),$(1),,$(BUILD)/$(1)/route.spef, \
  $(BUILD)/$(1)/route.extraction.log) &&

# the final stage writes the layout for sign-off, then each corner's timing view, the GDS and a picture. The
# B-stepping's views are timed on the wires as sign-off extracts them, since the top's sign-off takes a view's
# minimum period for the partition's: after a one-round ECO the flow's extraction read the column's worst path at
# -0.2 ps where sign-off read +10.0 ps (minimum period 840.25 ps), and after the two rounds it reads +15.0 ps where
# the extraction as sign-off's reads +24.5 ps. The A-stepping's views stay on the flow's extraction, which read the
# column's worst path within 2.3 ps of sign-off (+32.3 against +34.6 ps), so that its layouts stay as they are.
INPUTS_final = $(TIMING_INPUTS) $(BUILD)/$(1)/scan_chains.txt flow/chains.tcl flow/views.tcl flow/stream.py \
  flow/picture.tcl flow/cell_counts.py $(if $(filter b,$(STEPPING)),scripts/clock_parasitics.tcl)
OUTPUTS_final = $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1)_final.png $(BUILD)/$(1)/views/$(1).lef \
  $(BUILD)/$(1)/views/$(1).v $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib \
  $(BUILD)/$(1)/views/$(1)_$(corner).spef)
AFTER_final = $(if $(filter b,$(STEPPING)),$(call clock_parasitics,$(BUILD),$(1),,$(BUILD)/$(1)/views/signoff.spef, \
    $(BUILD)/$(1)/views.extraction.log) &&) \
  $(foreach corner,$(VIEW_CORNERS),STAGE=views FROM=final CORNERS=$(corner) \
    $(if $(filter b,$(STEPPING)),VIEW_SPEF=$(BUILD)/$(1)/views/signoff.spef) \
    $(call layout,$(1),flow/views.tcl,$(BUILD)/$(1)/views.$(corner).log) &&) \
  $(call stream,$(1),flow/stream.py,$(BUILD)/$(1)/stream.log) && \
  FROM=final $(call picture,$(1),flow/picture.tcl,$(BUILD)/$(1)/picture.final.log) && \
  python3 flow/cell_counts.py $(BUILD)/$(1)/views/$(1).v > $(BUILD)/$(1)/final.counts.txt &&

.PHONY: FORCE synth place final $(foreach level,$(LEVELS),synth-$(level) $(foreach stage,$(STAGES),$(stage)-$(level))) \
  $(foreach level,$(PARTITIONS),$(foreach stage,$(ROUTE_STAGES),$(stage)-$(level)))

synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(PARTITIONS),place-$(level))
final: $(foreach level,$(PARTITIONS),final-$(level))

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
	  $(call BEFORE_$(2),$(1)) \
	  STAGE=$(2) FROM=$(PREVIOUS_$(2)) $(if $(CORNERS_$(2)),CORNERS="$(CORNERS_$(2))") \
	    $(call layout,$(1),flow/$(2).tcl,$(BUILD)/$(1)/$(2).log) && \
	  $(call AFTER_$(2),$(1)) \
	  echo "$(2) $(1): $$$$(( $$$$(date +%s) - start )) s" && \
	  $(STAMP) write $$@ $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(call OUTPUTS_$(2),$(1)) -- $$(filter-out FORCE,$$^); }
$(2)-$(1): $(BUILD)/$(1)/$(2).stamp
endef

$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))
$(foreach level,$(PARTITIONS),$(foreach stage,$(STAGES) $(ROUTE_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# the top level on its L outline
-include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include flow/ci.mk
include flow/targets.mk
include flow/signoff.mk
