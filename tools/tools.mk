# -----------------------------------------------------------------------------
# tools.mk
# Tool commands and options behind the flow's make rules
# -----------------------------------------------------------------------------

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# Versions go into every stage's input hash, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(PNR) --version 2>/dev/null)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(1) level, $(2) output folder
define synth_recipe
	$(SYNTH) tools/synth.tcl $(1) $(2) $(SRAM_LIB) $(SRAM_LEF) > $(2)/synth.log 2>&1 \
	  || (tail -30 $(2)/synth.log; false)
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(1) stage script, $(2) log file
define pnr_recipe
	$(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || (tail -30 $(2); false)
endef

# Options of the router's own tree builder, passed to the clock tree scripts.
# Without a skew bound it spends skew on timing.
export CTS_OPTIONS := -max_skew 0.15
