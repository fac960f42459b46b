# four-state reset simulation of the top's RTL in Poppy, with the SRAM models starting unknown

XCHECK_SEED ?= 1
XCHECK_THREADS ?= 4
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ormara_acl.json"))["files"]))')
XCHECK_MODELS := $(sort $(wildcard tb/models/*.v))

# $(1) folder, $(2) RTL files; passes on exit 0 with XCHECK PASS as the last line
define xcheck_run
mkdir -p $(1) && printf '%s\n' $(XCHECK_MODELS) $(2) tests/xcheck/xcheck_tb.sv > $(1)/files.f && \
  { poppy sim --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) --timescale 1ns/1ps --top xcheck_tb \
      -f $(1)/files.f --seed $(XCHECK_SEED) > $(1)/sim.log 2>&1; status=$$?; } && \
  grep -E 'checked after release|checks,|unknown' $(1)/sim.log | head -30; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "XCHECK PASS" ] || { echo "x check failed (exit $$status), see $(1)/sim.log"; exit 1; }
endef

.PHONY: xcheck test-xcheck

xcheck:
	@start=$$(date +%s) && echo "x check ormara_acl" && \
	  ( $(call xcheck_run,$(BUILD)/xcheck/rtl,$(XCHECK_RTL)) ) && \
	  echo "x check ormara_acl: $$(( $$(date +%s) - start )) s"

# the same run on a copy of the result return whose output valid has no reset must fail on result_valid
XCHECK_UNRESET := $(BUILD)/xcheck/unreset/acl_result_return.sv

test-xcheck:
	@start=$$(date +%s) && echo "x check with an unreset register" && rm -f $(BUILD)/xcheck/unreset/sim.log && \
	  python3 tests/xcheck/drop_reset.py rtl/acl_result_return.sv "out_valid_q <= 1'b0;" $(XCHECK_UNRESET) || exit 1; \
	  if ( $(call xcheck_run,$(BUILD)/xcheck/unreset,$(patsubst rtl/acl_result_return.sv,$(XCHECK_UNRESET),$(XCHECK_RTL))) ); then \
	    echo "FAIL the unreset register went unseen"; exit 1; fi; \
	  grep -q 'result_valid is unknown' $(BUILD)/xcheck/unreset/sim.log || { echo "FAIL result_valid was not reported"; exit 1; }; \
	  echo "PASS the unreset register is found"; \
	  echo "test-xcheck: $$(( $$(date +%s) - start )) s"
