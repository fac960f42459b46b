# targets that sign-off does not measure: SLVT share, hold buffers and cell count, scan shift through every chain,
# flat timing across the levels and clock transition at every clock pin; each takes the layouts as they stand and
# fails where one is missing

# the Makefile sets these; the defaults let the tests run this file alone
BUILD ?= build
LEVELS ?= acl_column acl_head ormara_acl
PARTITIONS ?= acl_column acl_head
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/scan.mk tools/timing.mk

.PHONY: targets check-targets check-targets-placed scan-shift $(addprefix scan-shift-,$(LEVELS)) scan-shift-netlist flat-timing \
  flat-timing-placed clock-transition test-targets

targets: check-targets scan-shift flat-timing clock-transition

# slvt share, hold-buffer area and cell count; the b-stepping eco runs with HOLD_LIMIT=10
HOLD_LIMIT ?= 8

check-targets:
	python3 scripts/check_targets.py --hold-limit $(HOLD_LIMIT)

check-targets-placed:
	python3 scripts/check_targets.py --placed --hold-limit $(HOLD_LIMIT)

# scan shift
SCAN := $(BUILD)/scan
SCAN_MODELS = $(SCAN)/cells.v $(sort $(wildcard tb/models/fakeram*.v))

$(SCAN)/cells.v: tools/scan.mk
	$(call scan_cell_models,$@)

# $(1) folder, $(2) netlist, $(3) chain listing, $(4) shift-mode constraints, $(5) partitions as NETLIST:CHAINS
define scan_level
rm -rf $(1) && python3 scripts/scan_shift.py --netlist $(2) --chains $(3) --sdc $(4) --bench tests/scan/scan_tb.sv \
  --out $(1) $(addprefix --models ,$(SCAN_MODELS)) $(addprefix --partition ,$(5)) || exit 1; \
  $(call scan_simulate,$(1))
endef

scan-shift: $(addprefix scan-shift-,$(LEVELS))

$(addprefix scan-shift-,$(PARTITIONS)): scan-shift-%: $(SCAN)/cells.v
	@$(call scan_level,$(SCAN)/$*,$(BUILD)/$*/final.v,$(BUILD)/$*/scan_chains.txt,constraints/$*.shift.sdc,)

scan-shift-ormara_acl: $(SCAN)/cells.v
	@$(call scan_level,$(SCAN)/ormara_acl,$(BUILD)/ormara_acl/final.v,$(BUILD)/ormara_acl/scan_chains.txt, \
	  constraints/ormara_acl.shift.sdc,$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.v:$(BUILD)/$(level)/scan_chains.txt))

# any netlist and listing, named on the command line
scan-shift-netlist: $(SCAN)/cells.v
	@$(call scan_level,$(SCAN_OUT),$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_SDC),$(SCAN_PARTITIONS))

# flat timing of the top with every partition's netlist and parasitics, one session per mode and corner
FLAT_BUILD ?= $(BUILD)
FLAT_LEVEL ?= ormara_acl
FLAT_PARTITIONS ?= $(PARTITIONS)
FLAT_CONSTRAINTS ?= constraints
FLAT_STAGE ?= final
FLAT_REPORTS := $(FLAT_BUILD)/$(FLAT_LEVEL)/flat_timing

# $(1) stage of the top's netlist
define flat_timing_run
mkdir -p $(FLAT_REPORTS) && rm -f $(FLAT_REPORTS)/*.rpt $(FLAT_BUILD)/$(FLAT_LEVEL)/flat_timing.rpt && failed=0 && \
for mode in func shift; do \
  for corner in slow fast; do \
    start=$$(date +%s); \
    if ! $(call flat_timing,$(FLAT_BUILD),$(FLAT_LEVEL),$(1),$$mode,$$corner,$(FLAT_CONSTRAINTS),$(FLAT_PARTITIONS), \
        $(FLAT_REPORTS)/$$mode.$$corner.log); then failed=1; fi; \
    grep -E '^(setup|hold) +worst|^(PASS|FAIL) ' $(FLAT_REPORTS)/$$mode.$$corner.log | sed "s/^/$$mode $$corner: /"; \
    grep -q '^PASS flat timing' $(FLAT_REPORTS)/$$mode.$$corner.log || { failed=1; tail -5 $(FLAT_REPORTS)/$$mode.$$corner.log; }; \
    echo "flat timing $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
    cat $(FLAT_REPORTS)/$$mode.$$corner.rpt >> $(FLAT_BUILD)/$(FLAT_LEVEL)/flat_timing.rpt 2>/dev/null; \
  done; \
done; \
echo "report: $(FLAT_BUILD)/$(FLAT_LEVEL)/flat_timing.rpt"; \
exit $$failed
endef

flat-timing:
	@$(call flat_timing_run,$(FLAT_STAGE))

# until the top is routed: its placed netlist, without parasitics of its own
flat-timing-placed:
	@$(call flat_timing_run,place)

# Clock transition at every pin of every clock net, one session per level and corner, on parasitics extracted
# from the level's final DEF once for both corners. The top takes its partitions as abstracts and timing views, so
# their own clock nets are checked at their own level.
CLOCK_BUILD ?= $(BUILD)
CLOCK_LEVELS ?= $(LEVELS)
CLOCK_TOP ?= ormara_acl
CLOCK_PARTITIONS ?= $(PARTITIONS)
CLOCK_REPORTS ?= $(CLOCK_BUILD)/clock_transition

clock-transition:
	@mkdir -p $(CLOCK_REPORTS) && failed=0 && \
	for level in $(CLOCK_LEVELS); do \
	  partitions=; \
	  if [ $$level = $(CLOCK_TOP) ]; then partitions="$(CLOCK_PARTITIONS)"; fi; \
	  spef=$(CLOCK_REPORTS)/$$level.spef; \
	  log=$(CLOCK_REPORTS)/$$level.extraction.log; \
	  rm -f $$spef $$log; \
	  $(call clock_parasitics,$(CLOCK_BUILD),$$level,$$partitions,$$spef,$$log) \
	    || { failed=1; echo "extraction of $$level failed:"; tail -5 $$log; }; \
	  for corner in slow fast; do \
	    report=$(CLOCK_REPORTS)/$$level.$$corner.rpt; \
	    log=$(CLOCK_REPORTS)/$$level.$$corner.log; \
	    rm -f $$report $$log; \
	    $(call clock_transition,$(CLOCK_BUILD),$$level,$$corner,$$partitions,$$spef,$$report,$$log) || failed=1; \
	    grep -E '^(PASS|FAIL) ' $$log || { failed=1; \
	      echo "FAIL clock transition $$level $(CLOCK_STEPPING) $$corner: no result"; tail -5 $$log; }; \
	    grep -q '^PASS ' $$log || failed=1; \
	  done; \
	done; \
	echo "reports: $(CLOCK_REPORTS)"; \
	exit $$failed

# each script on good and bad inputs
test-targets:
	python3 -m pytest -q tests/targets
