# flat timing across the levels: laypnr, with OpenROAD's commands, one session per mode and corner

FLAT_THREADS ?= 4
FLAT_STEPPING ?= a

# $(1) build folder, $(2) top level, $(3) stage of its netlist, $(4) mode, $(5) corner, $(6) constraints folder,
# $(7) partitions, $(8) log
define flat_timing
BUILD=$(1) LEVEL=$(2) STAGE=$(3) MODE=$(4) CORNER=$(5) CONSTRAINTS=$(6) PARTITIONS="$(7)" STEPPING=$(FLAT_STEPPING) \
  VT="RVT LVT SLVT" \
  laypnr -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(8) 2>&1
endef
