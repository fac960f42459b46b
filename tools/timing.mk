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

# clock transition of one level at one corner: laypnr, with OpenROAD's commands, on the SPEF that the step below
# writes
CLOCK_THREADS ?= 4
CLOCK_STEPPING ?= a
CLOCK_CONSTRAINTS ?= constraints
CLOCK_LIMITS ?= signoff

# $(1) build folder, $(2) level, $(3) corner, $(4) partitions read as views, $(5) parasitics, $(6) report, $(7) log
define clock_transition
BUILD=$(1) LEVEL=$(2) CORNER=$(3) PARTITIONS="$(4)" SPEF=$(5) REPORT=$(6) STEPPING=$(CLOCK_STEPPING) \
  CONSTRAINTS=$(CLOCK_CONSTRAINTS) LIMITS=$(CLOCK_LIMITS) VT="RVT LVT SLVT" \
  laypnr -threads $(CLOCK_THREADS) -no_splash -exit scripts/clock_transition.tcl > $(7) 2>&1
endef

# Extraction of a level's final DEF for that check runs in OpenROAD, as sign-off's does. laypnr's extractor spreads
# the capacitance of a straight run along it: on the top of commit 83186da it read 55.5 ps at the input of
# clkbuf_4_1__f_clk (SS), where OpenROAD read 74.0 ps and sign-off 75.5 ps.
# $(1) build folder, $(2) level, $(3) partitions read as abstracts, $(4) parasitics, $(5) log
define clock_parasitics
BUILD=$(1) LEVEL=$(2) PARTITIONS="$(3)" SPEF=$(4) VT="RVT LVT SLVT" \
  openroad -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_parasitics.tcl > $(5) 2>&1
endef
