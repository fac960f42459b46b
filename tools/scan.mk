# scan shift simulation: cell models from the kit's Liberty by Yosys, then the bench in Poppy

SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))))

# $(1) the models file; cells whose outputs have no function (the clock gates) are left out
define scan_cell_models
mkdir -p $(dir $(1)) && test $(words $(SCAN_LIBERTY)) -eq 15 || { echo "the kit's typical Liberty files are missing"; exit 1; }; \
  yosys -q -l $(1).log -p '$(foreach library,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $(1)' \
  > /dev/null 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# $(1) folder with files.f; passes on exit 0 with SCAN PASS as the last line
define scan_simulate
{ poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --timescale 1ns/1ps --top scan_tb \
    -f $(1)/files.f --seed $(SCAN_SEED) > $(1)/sim.log 2>&1; status=$$?; } ; \
  grep -E '^chain|ERROR' $(1)/sim.log | head -40; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "SCAN PASS" ] || { echo "scan shift failed (exit $$status), see $(1)/sim.log"; exit 1; }
endef
