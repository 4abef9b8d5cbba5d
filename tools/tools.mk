# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR = laypnr -threads $(NUM_CORES) -no_splash -exit

# The tree builder spends skew on timing unless -max_skew bounds it, and the
# port registers must stay near the mean arrival.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# Hold repair on the extracted layout pads only the ends under its margin.
export ROUTED_HOLD_TOOL_ARGS = -hold_missed_only

# EQUIVALENCE
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV = tools/equiv.sh
export EQUIV_BUDGET_S ?= 1200

# SIMULATION
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM = tools/simulate.sh

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)
