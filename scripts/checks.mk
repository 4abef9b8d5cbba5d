CHECKS_DIR     = build/checks
CHECK_THREADS ?= 4
SIM           ?= tools/simulate.sh
export CHECKS_DIR CHECK_THREADS SIM

# The check scripts share a module, which would otherwise leave its bytecode
# beside the sources.
export PYTHONDONTWRITEBYTECODE = 1

CHECKS_COMMON = check-scan-shift check-reset-x check-utilization check-vt check-gating \
	check-clock-root check-idle-power check-latency
CHECKS = $(CHECKS_COMMON) $(if $(SPARE_GRID),check-spares)

.PHONY: checks checks-eco checks-metal checks-900mhz checks-compact check-faults check-pins check-idle-split check-spares \
	check-layers check-nets check-base-digest \
	check-net-functions net-functions $(CHECKS)

# INPUTS
# The most advanced stage that has written the file is checked, unless a
# variable names one. The chain record is written at placement and holds
# afterwards, unless a later stage writes its own.
newest = $(firstword $(foreach stage,final route cts place,$(wildcard $(BUILD)/$(stage)/$(TOP).$(1))) $(PLACE_DIR)/$(TOP).$(1))
NETLIST ?= $(call newest,v)
LAYOUT  ?= $(call newest,def)
CHAINS  ?= $(firstword $(wildcard $(dir $(NETLIST))chains.txt) $(PLACE_DIR)/chains.txt)
export NETLIST LAYOUT CHAINS

# DESIGN_JSON picks the RTL and bench of a patched copy (the ECO revision).
DESIGN_JSON ?= design.json
export DESIGN_JSON

# A bad input from tests/cases/CHECK/ replaces or edits the design input.
CASE ?=
export CHECK_CASE = $(CASE)

# TARGETS
UTILIZATION_MIN        ?= 40
UTILIZATION_MAX        ?= 60
GATED_MIN_PERCENT      = 90
IDLE_POWER_MAX_PERCENT = 15
LATENCY_MAX_CYCLES     = 4
# Manhattan distance in um from the root buffer's output pin to a unit gate's clock pin
CLOCK_GATE_ROOT_DISTANCE ?= 5.0
export UTILIZATION_MIN UTILIZATION_MAX GATED_MIN_PERCENT IDLE_POWER_MAX_PERCENT LATENCY_MAX_CYCLES \
	CLOCK_GATE_ROOT_DISTANCE

check-%: NUM_CORES = $(CHECK_THREADS)
check_work = $(CHECKS_DIR)/$@$(if $(CASE),-$(basename $(notdir $(CASE))))
check_run = CHECK_WORK=$(check_work) scripts/check_run.sh $@ $(check_work).log

# SIMULATION CHECKS
check-scan-shift:
	@$(check_run) 600 python3 scripts/check_scan_shift.py

# RESET_X_NETLIST=1 runs the same bench on the netlist.
check-reset-x:
	@RESET_X_NETLIST=$(RESET_X_NETLIST) $(check_run) 600 python3 scripts/check_reset_x.py

check-latency:
	@$(check_run) 300 python3 scripts/check_latency.py

check-idle-power:
	@PNR="$(PNR)" $(check_run) 900 python3 scripts/check_idle_power.py

# Clock power by part and clock wire by branch, on the activity and layout
# of the last check-idle-power run. It is not one of CHECKS.
check-idle-split:
	@PNR="$(PNR)" $(check_run) 900 python3 scripts/check_idle_split.py && cat $(check_work)/split.txt

# LAYOUT CHECKS
check-utilization:
	@CHECK_DEF=$(LAYOUT) $(check_run) 300 $(PNR) scripts/check_utilization.tcl

check-vt:
	@CHECK_DEF=$(LAYOUT) $(check_run) 300 $(PNR) scripts/check_vt.tcl

check-gating:
	@CHECK_DEF=$(LAYOUT) $(check_run) 300 $(PNR) scripts/check_gating.tcl

check-clock-root:
	@CHECK_DEF=$(LAYOUT) $(check_run) 300 $(PNR) scripts/check_clock_root.tcl

# SPARE CELLS
# Every spare at the master and place that the place stage recorded, and
# every row site within reach of a group. The place stage adds groups until
# a sample of every fourth row lies within 16.5 um, and every site is read
# here.
SPARES_RECORD  ?= $(PLACE_DIR)/spares.txt
SPARE_REACH_MAX = 17
export SPARES_RECORD SPARE_REACH_MAX

check-spares:
	@CHECK_DEF=$(LAYOUT) $(check_run) 120 python3 scripts/check_spares.py

# PINS AGAINST THE BASE
# A speed grade must drop into the base's place: every signal pin on the
# same layer, with the same shape, at the same place.
PIN_REFERENCE ?= build/flow/final/$(TOP).def
export PIN_REFERENCE

check-pins:
	@$(check_run) 120 python3 scripts/check_pins.py

# NET FUNCTIONS
# The search aid for late changes, on the synthesized netlist whose cell
# names the patches use, against the write slot's known answers. It is not
# one of CHECKS.
NET_FUNCTIONS_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
NET_FUNCTIONS_CASE    ?= tests/cases/net_functions/write_slot.txt
export NET_FUNCTIONS_NETLIST NET_FUNCTIONS_CASE

check-net-functions:
	@$(check_run) 120 python3 scripts/check_net_functions.py

# A search of one's own, with its sources and queries in NET_FUNCTIONS_ARGS.
net-functions:
	@python3 scripts/net_functions.py --netlist $(NET_FUNCTIONS_NETLIST) --liberty $(LIB_FILES) $(NET_FUNCTIONS_ARGS)

# ALL CHECKS
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
		if $(MAKE) --no-print-directory -s $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ECO REVISION
# The same checks on the revision with the late changes, in a folder of
# their own.
ECO_CHECKED = build/eco/eco
checks-eco:
	@$(MAKE) --no-print-directory checks DESIGN_JSON=$(ECO_CHECKED)/design.json \
		NETLIST=$(ECO_CHECKED)/final/$(TOP).v LAYOUT=$(ECO_CHECKED)/final/$(TOP).def \
		CHAINS=$(ECO_CHECKED)/final/chains.txt SPARES_RECORD=build/freeze/spares.txt CHECKS_DIR=build/checks_eco

# METAL-ONLY REVISION
# The same checks, and three of the change itself against the frozen base:
# the GDS layers (every layer below M1 the same, the changed metal and via
# layers listed), every net outside the touched list drawn as in the base's
# DEF, and the base matching the digest of the released base.
METAL_CHECKED ?= build/eco/metal
METAL_BASE    ?= build/freeze/$(TOP)
checks-metal:
	@$(MAKE) --no-print-directory checks CHECKS="$(CHECKS) check-layers check-nets check-base-digest" \
		DESIGN_JSON=$(METAL_CHECKED)/design.json \
		NETLIST=$(METAL_CHECKED)/final/$(TOP).v LAYOUT=$(METAL_CHECKED)/final/$(TOP).def \
		CHAINS=$(METAL_CHECKED)/final/chains.txt SPARES_RECORD=build/freeze/spares.txt CHECKS_DIR=build/checks_metal

check-layers:
	@$(check_run) 900 python3 scripts/check_layers.py $(METAL_BASE).gds $(METAL_CHECKED)/final/$(TOP).gds

check-nets:
	@$(check_run) 600 python3 scripts/check_nets.py $(METAL_BASE).def $(METAL_CHECKED)/final/$(TOP).def \
		$(METAL_CHECKED)/final/touched_nets.txt

check-base-digest:
	@$(check_run) 900 python3 scripts/base_digest.py verify $(BASE_DIGEST) $(METAL_BASE).gds $(METAL_BASE).def

# 900 MHZ SPEED GRADE
# The same checks and the pins on the grade, at its own clock period.
GRADE_CHECKED = build/900mhz
checks-900mhz:
	@$(MAKE) --no-print-directory checks GRADE=900mhz CHECKS="$(CHECKS_COMMON) check-pins" \
		DESIGN_JSON=$(GRADE_CHECKED)/design.json NETLIST=$(GRADE_CHECKED)/final/$(TOP).v \
		LAYOUT=$(GRADE_CHECKED)/final/$(TOP).def CHAINS=$(GRADE_CHECKED)/final/chains.txt \
		CHECKS_DIR=build/checks_900mhz

# COMPACT DERIVATIVE
# The same checks on the derivative, whose utilization band is its own
# (flow/settings_compact.mk).
COMPACT_CHECKED = build/compact
checks-compact:
	@$(MAKE) --no-print-directory checks GRADE=compact \
		DESIGN_JSON=$(COMPACT_CHECKED)/design.json NETLIST=$(COMPACT_CHECKED)/final/$(TOP).v \
		LAYOUT=$(COMPACT_CHECKED)/final/$(TOP).def CHAINS=$(COMPACT_CHECKED)/final/chains.txt \
		CHECKS_DIR=build/checks_compact

# BAD INPUTS
# Every bad input must make its check fail for a reason of its own. A
# failure to run does not count as caught.
CHECK_CASES = $(sort $(wildcard tests/cases/*/bad_*))

check-faults:
	@caught=0; missed=0; \
	for case in $(CHECK_CASES); do \
		check=check-$$(basename $$(dirname $$case) | tr _ -); \
		line=$$($(MAKE) --no-print-directory -s $$check CASE=$$case | tail -n 1); \
		echo "$$case: $$line"; \
		if [[ $$line == "FAIL $$check "* && $$line != *"cannot run"* ]]; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -eq 0 ] && [ $$caught -gt 0 ]; then \
		echo "PASS check-faults $$caught of $$caught bad inputs caught"; \
	else \
		echo "FAIL check-faults $$missed of $$((caught + missed)) bad inputs not caught"; exit 1; \
	fi
