# B-stepping: an ECO on every level's routed database, in a tree of its own beside the A-stepping's. make b-final
# builds the A-stepping first, then each level's ECO and final stage, and the top's hand-off views, in build/b.

# the A-stepping's tree, which the sub-makes of the B-stepping are given, since their own BUILD is the B tree
ECO_BASE ?= $(BUILD)
ECO_BUILD := $(ECO_BASE)/b

ECO_INPUTS := flow/eco_repair.tcl flow/route_and_fill.tcl flow/eco.py constraints/b_stepping.sdc $(LAYOUT_COMMON)
ECO_TOP_INPUTS := $(TOP_TIMING) $(BUILD)/$(TOP)/partitions.stamp constraints/$(TOP).func.b_stepping.sdc \
  constraints/$(TOP).shift.b_stepping.sdc flow/top/open.tcl flow/top/partitions.tcl tools/top_hooks.tcl

.PHONY: b-final $(addprefix b-final-,$(LEVELS))

b-final: final-acl_column final-acl_head final-$(TOP)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) STEPPING=b final-acl_column final-acl_head \
	  final-$(TOP) views-$(TOP)

$(addprefix b-final-,$(LEVELS)): b-final-%: final-%
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) STEPPING=b final-$*

ifeq ($(STEPPING),b)
# $(1) level, $(2) script, $(3) its other inputs, $(4) the partitions that the level holds as abstracts. The start
# is a copy of the A-stepping's final database, wires and chain listing, and of its plan with the ECO's settings
# added. The ECO runs in two rounds, each on its start's wires extracted as sign-off extracts them (below): the
# second round repairs what the first round's own wires did. On the top the first round's incremental route laid
# new wires beside a column output's net, whose coupling rose from 2.8 to 6.6 fF, and sign-off read 80.0 ps where
# the start had read 54.6 ps.
define eco_stage
$(BUILD)/$(1)/eco.stamp: $(ECO_BASE)/$(1)/final.stamp $(2) $(3) flow/$(1).toml $(ECO_INPUTS) FORCE
	@$(STAMP) check $$@ $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.def -- $$(filter-out FORCE,$$^) || { \
	  start=$$$$(date +%s) && echo "eco $(1)" && mkdir -p $(BUILD)/$(1) && \
	  cp $(ECO_BASE)/$(1)/final.odb $(BUILD)/$(1)/base.odb && \
	  $(call clock_parasitics,$(ECO_BASE),$(1),$(4),$(BUILD)/$(1)/base.spef,$(BUILD)/$(1)/base.extraction.log) && \
	  cp $(ECO_BASE)/$(1)/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt && \
	  PYTHONPATH=flow python3 flow/eco.py $(1) $(ECO_BASE) && \
	  STAGE=eco1 FROM=base CORNERS="slow fast" $(call layout,$(1),$(2),$(BUILD)/$(1)/eco1.log) && \
	  grep -E '^(base|eco) |^eco: ' $(BUILD)/$(1)/eco1.log && \
	  DEF=$(BUILD)/$(1)/eco1.def \
	    $(call clock_parasitics,$(BUILD),$(1),$(4),$(BUILD)/$(1)/eco1.spef,$(BUILD)/$(1)/eco1.extraction.log) && \
	  STAGE=eco FROM=eco1 CORNERS="slow fast" $(call layout,$(1),$(2),$(BUILD)/$(1)/eco.log) && \
	  grep -E '^(base|eco) |^eco: ' $(BUILD)/$(1)/eco.log && \
	  echo "eco $(1): $$$$(( $$$$(date +%s) - start )) s" && \
	  $(STAMP) write $$@ $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.def -- $$(filter-out FORCE,$$^); }
$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/eco.stamp ;
eco-$(1): $(BUILD)/$(1)/eco.stamp
endef

# Long wires read slower on sign-off's extraction, which puts a straight run's capacitance at its far end, than on
# the flow's: repaired to 10% under the 75 ps limit on the flow's, the top's scan link from u_head to u_col0 read
# 77.4 ps at sign-off, and repaired to the limit, the column read up to 91 ps on seven pins. Every round of every
# level's ECO therefore starts from wires extracted as sign-off extracts them.
$(foreach level,$(PARTITIONS),$(eval $(call eco_stage,$(level),flow/eco.tcl,$(call TIMING_INPUTS,$(level)) \
  scripts/clock_parasitics.tcl,)))
$(eval $(call eco_stage,$(TOP),flow/top/eco.tcl,$(ECO_TOP_INPUTS) scripts/clock_parasitics.tcl,$(PARTITIONS)))
endif

# the ECO's share of changed cells at every level, then the targets that sign-off does not measure, with the hold
# buffers' limit of the B-stepping, flat timing on its constraints, the scan shift through its netlists and clock
# transition on its final DEFs
.PHONY: b-targets
b-targets:
	@status=0; \
	for level in $(LEVELS); do \
	  python3 scripts/check_eco.py $$level $(ECO_BASE)/$$level/final.def $(ECO_BUILD)/$$level/final.def || status=1; \
	done; \
	python3 scripts/check_targets.py --hold-limit 10 $(foreach level,$(LEVELS),$(level)=$(ECO_BUILD)/$(level)/final.def) \
	  || status=1; \
	$(MAKE) --no-print-directory FLAT_BUILD=$(ECO_BUILD) FLAT_STEPPING=b flat-timing || status=1; \
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) scan-shift || status=1; \
	$(MAKE) --no-print-directory CLOCK_BUILD=$(ECO_BUILD) CLOCK_STEPPING=b clock-transition || status=1; \
	exit $$status
