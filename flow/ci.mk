# continuous integration: every step runs, even after another failed, and the last line counts them

include tools/equiv.mk tools/xcheck.mk

CI_CHECKS ?= lock,design,bench,coverage
CI_JOBS ?= 8

# mutants once, at the top, whose RTL is every module: the partitions run the same bench
CI_CHECKS_ormara_acl ?= lock,design,bench,coverage,mutants
CI_LOGS := $(BUILD)/ci
CI_PLACED := $(BUILD)/acl_column/place.stamp
SIGNOFF := signoff run -j $(CI_JOBS)

# Lanes run side by side, each one step at a time with its own share of the cores, and the shares add up to 14 of
# the machine's 15. The steps that read the column's placement follow it in its lane. The lanes are balanced by the
# steps' times: the top's mutants alone take about as long as either other lane.
CI_LANES := mutants column benches
CI_LANE_mutants := bench-ormara_acl
CI_LANE_column := place-acl_column equiv-acl_column test-equiv early-acl_column floorplan-acl_column early-acl_head \
  bench-acl_head
CI_LANE_benches := pytest testbench early-ormara_acl xcheck test-xcheck bench-acl_column
CI_CORES_mutants := 7
CI_CORES_column := 4
CI_CORES_benches := 3
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# the steps are not declared phony, so that a step without a rule fails
.PHONY: ci $(addprefix ci-lane-,$(CI_LANES))

# Each step writes its whole output to its log and a line of result and time beside it. A step without that line
# did not finish and counts as failed.
ci:
	@mkdir -p $(CI_LOGS) && rm -f $(CI_LOGS)/*.result && start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)); \
	echo; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^pass ' $(CI_LOGS)/$$step.result; then \
	    passed=$$((passed + 1)); cat $(CI_LOGS)/$$step.result; \
	  else \
	    failed=$$((failed + 1)); cat $(CI_LOGS)/$$step.result 2>/dev/null || printf 'FAIL %-22s   did not finish\n' $$step; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	  echo "== $$step ($(CI_CORES_$*) cores)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory CI_JOBS=$(CI_CORES_$*) ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; tail -20 $(CI_LOGS)/$$step.log | sed "s/^/$$step: /"; \
	  fi; \
	  printf '%-4s %-22s %5d s\n' $$result $$step $$(( $$(date +%s) - start )) | tee $(CI_LOGS)/$$step.result; \
	done

# python tests; pytest's exit 5 (nothing collected) fails the step like any other
ci-pytest:
	python3 -m pytest -q tests/model tests/floorplan tests/targets

# the testbench with its internal checks bound in, which sign-off's bench does not take
ci-testbench:
	tb/run.sh

# testbench at every level, and mutants once CI_CHECKS (or CI_CHECKS_LEVEL for one level) names them
$(addprefix ci-bench-,$(LEVELS)): ci-bench-%:
	$(SIGNOFF) signoff/$*.toml --only $(or $(CI_CHECKS_$*),$(CI_CHECKS)) --out $(BUILD)/signoff/ci_$*

ci-place-acl_column:
	$(MAKE) --no-print-directory THREADS=$(CI_JOBS) place-acl_column

# the steps behind the placement take it as it stands, so that a failed placement is not run again
ci-equiv-acl_column:
	@test -f $(CI_PLACED) || { echo "acl_column is not placed"; exit 1; }
	$(MAKE) --no-print-directory -o $(CI_PLACED) EQUIV_THREADS=$(CI_JOBS) equiv-acl_column

ci-test-equiv:
	@test -f $(CI_PLACED) || { echo "acl_column is not placed"; exit 1; }
	$(MAKE) --no-print-directory -o $(CI_PLACED) EQUIV_THREADS=$(CI_JOBS) test-equiv

ci-early-acl_column:
	@test -f $(CI_PLACED) || { echo "acl_column is not placed"; exit 1; }
	$(SIGNOFF) signoff/acl_column.toml --early $(BUILD)/acl_column/place.def --out $(BUILD)/signoff/ci_early_acl_column

# levels that CI does not place are judged on their synthesized netlists
$(addprefix ci-early-,acl_head ormara_acl): ci-early-%:
	$(MAKE) --no-print-directory THREADS=$(CI_JOBS) synth-$*
	$(SIGNOFF) signoff/$*.toml --early $(BUILD)/$*/synth/$*.v --out $(BUILD)/signoff/ci_early_$*

ci-floorplan-acl_column:
	@test -f $(CI_PLACED) || { echo "acl_column is not placed"; exit 1; }
	python3 scripts/check_floorplan.py acl_column

# four-state reset simulation, and its own test on a register without reset
ci-xcheck ci-test-xcheck: XCHECK_THREADS = $(CI_JOBS)
ci-xcheck: xcheck
ci-test-xcheck: test-xcheck
