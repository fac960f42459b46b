# tool invocations for the Makefile; $(1) is the level, $(2) the output folder or script, $(3) the log or black boxes

SYNTH_EFFORT ?= medium

# synthesis: gatesyn
define synthesize
mkdir -p $(2) && SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
endef

# place and route: laypnr, with OpenROAD's commands
define layout
LEVEL=$(1) LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# pictures: OpenROAD, which reads the DEF
define picture
LEVEL=$(1) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# layout stream: KLayout, in batch mode
define stream
klayout -zz -r $(2) -rd level=$(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
