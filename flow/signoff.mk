# every level from a clean checkout to GDS, both steppings, then the sign-off command and the project's own checks,
# outside CI

.PHONY: signoff

# The partitions' four configurations run side by side, then the two tops, whose levels check reads the partitions'
# reports. Each run has its own folder and log under $(BUILD)/signoff; RECORD=1 renews runs/signoff.csv.
SIGNOFF_RUN_JOBS ?= 4
# the two tops run alone after the partitions, and their DRC windows take the cores
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record)
# RELEASE=1 applies the release bars, under which an open item fails. A release run compares its figures with
# runs/signoff.csv, so it cannot renew them.
SIGNOFF_RELEASE := $(if $(filter 1,$(RELEASE)),--release)
ifneq ($(and $(SIGNOFF_RECORD),$(SIGNOFF_RELEASE)),)
$(error RELEASE=1 compares with runs/signoff.csv and cannot take RECORD=1: record first, then release)
endif
SIGNOFF_PARTITION_CONFIGS := acl_column acl_head acl_column_b acl_head_b
SIGNOFF_TOP_CONFIGS := ormara_acl ormara_acl_b

# $(1) configurations run side by side at $(2) cores each; the shell's status is 1 when any of them does not pass
define signoff_group
runs=""; \
for config in $(1); do \
  signoff run signoff/$$config.toml $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) -j $(2) \
    --out $(BUILD)/signoff/$$config > $(BUILD)/signoff/$$config.log 2>&1 & \
  runs="$$runs $$!"; \
done; \
for run in $$runs; do wait $$run || status=1; done; \
for config in $(1); do tail -n 1 $(BUILD)/signoff/$$config.log; done
endef

# the own checks go on after one of them fails (-k), since the block's cell count fails while it is pending
signoff:
	$(MAKE) --no-print-directory final-acl_column final-acl_head
	$(MAKE) --no-print-directory final-ormara_acl views-ormara_acl
	$(MAKE) --no-print-directory b-final
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(call signoff_group,$(SIGNOFF_PARTITION_CONFIGS),$(SIGNOFF_RUN_JOBS)); \
	$(call signoff_group,$(SIGNOFF_TOP_CONFIGS),$(SIGNOFF_TOP_JOBS)); \
	python3 scripts/check_floorplan.py $(LEVELS) || status=1; \
	$(MAKE) --no-print-directory -k targets || status=1; \
	$(MAKE) --no-print-directory b-targets || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status
