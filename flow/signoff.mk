# every level from a clean checkout to GDS, both steppings, then the sign-off command and the project's own checks,
# outside CI

.PHONY: signoff

signoff:
	$(MAKE) --no-print-directory final-acl_column final-acl_head
	$(MAKE) --no-print-directory final-ormara_acl views-ormara_acl
	$(MAKE) --no-print-directory b-final
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_b.toml --out $(BUILD)/signoff/$${level}_b || status=1; \
	done; \
	python3 scripts/check_floorplan.py $(LEVELS) || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory b-targets || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status
