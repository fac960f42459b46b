# continuous integration: every step runs, even after another failed, and the last line counts them

include tools/equiv.mk tools/xcheck.mk

CI_CHECKS ?= lock,design,bench,coverage
CI_JOBS ?= 8

# mutants once, at the top, whose RTL is every module: the partitions run the same bench
CI_CHECKS_ormara_acl ?= lock,design,bench,coverage,mutants
CI_LOGS := $(BUILD)/ci
CI_STEPS := pytest testbench $(addprefix bench-,$(LEVELS)) place-acl_column equiv-acl_column test-equiv \
  $(addprefix early-,$(LEVELS)) floorplan-acl_column xcheck test-xcheck
CI_PLACED := $(BUILD)/acl_column/place.stamp
SIGNOFF := signoff run -j $(CI_JOBS)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_LOGS) && passed=0 && failed=0 && summary="" && \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step 2>&1 | tee $(CI_LOGS)/$$step.log; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  line=$$(printf '%-4s %-22s %5d s' $$result $$step $$(( $$(date +%s) - start ))); \
	  echo "$$line"; \
	  summary="$$summary$$line"$$'\n'; \
	done; \
	echo; printf '%s' "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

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
ci-xcheck: xcheck
ci-test-xcheck: test-xcheck
