# equivalence of each level's placed netlist with its RTL: gatesyn writes the reference, eqcheck proves it

EQUIV_BUDGET ?= 600
EQUIV_THREADS ?= 4
EQUIV_LIBRARIES = $(shell echo 'source flow/libraries.tcl; puts $$libraries' | tclsh)

# scan_en is held low and the scan outputs leave both sides, since the RTL ties them low until the chains are stitched
# $(1) level, $(2) netlist, $(3) folder of the check, $(4) more options of the job script
define equiv_prepare
mkdir -p $(3)/inputs && work=$$(cd $(3) && pwd -P) && rm -f $$work/inputs/* $$work/job.yaml $$work/*.log && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBRARIES)) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
    --remove-port scan_out --findings $$work/inputs/findings.txt --threads $(EQUIV_THREADS) -o $$work/inputs/ref.v \
    $(RTL) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 4; }; \
  python3 tools/equiv_job.py designs/$(1).json $(2) $$work $(EQUIV_LIBRARIES) --hints $(BUILD)/$(1)/synth/stages \
    --remove-port scan_out --hold scan_en=0 --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) $(4) || exit 4
endef

# eqcheck exits 0 only when it proves the two equal; the status is kept for the test that expects 1
define equiv_run
work=$$(cd $(1) && pwd -P) && cd $$work && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
  grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //'; \
  [ $$status -eq 0 ] || { grep -h -m 12 '\[\(error\|warning\)\]' eqcheck.out; tail -4 eqcheck.out; }; \
  echo "eqcheck exit $$status, see $$work/eqcheck.out"; exit $$status
endef

.PHONY: $(addprefix equiv-,$(LEVELS)) test-equiv

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/place.stamp
	@start=$$(date +%s) && echo "equiv $*" && \
	  ( $(call equiv_prepare,$*,$(BUILD)/$*/place.v,$(BUILD)/equiv/$*) ) && \
	  ( $(call equiv_run,$(BUILD)/equiv/$*) ) && \
	  echo "equiv $*: $$(( $$(date +%s) - start )) s"

# the check on a netlist whose tp_ack driver is inverted must end not equivalent (exit 1) at tp_ack, and nothing else
test-equiv: $(BUILD)/acl_column/place.stamp
	@start=$$(date +%s) && status=4 && echo "equiv acl_column with an inverted gate" && \
	  if ( $(call equiv_prepare,acl_column,$(BUILD)/acl_column/place.v,$(BUILD)/equiv/acl_column_inverted,--invert-driver tp_ack) ); then \
	    ( $(call equiv_run,$(BUILD)/equiv/acl_column_inverted) ); status=$$?; fi; \
	  echo "test-equiv: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 1 ] && grep -q 'Found difference for PO: tp_ack' $(BUILD)/equiv/acl_column_inverted/eqcheck.out; then \
	    echo "PASS the inverted gate is found at tp_ack"; else echo "FAIL expected a difference at tp_ack (exit 1)"; exit 1; fi
