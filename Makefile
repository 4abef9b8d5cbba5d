include flow/settings.mk

# SPEED GRADES
# GRADE names a speed grade of the base: its own settings, read after the
# base's, and its own build folder. The base builds with GRADE empty.
GRADE ?=
GRADE_BUILD ?= build/$(GRADE)
BUILD = $(if $(GRADE),$(GRADE_BUILD),build/flow)
ifneq ($(GRADE),)
include flow/settings_$(GRADE).mk
endif

include tools/tools.mk

SHELL = /bin/bash
TOP = $(DESIGN_NAME)

SYNTH_DIR     = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
SCAN_DIR      = $(BUILD)/scan
PLACE_DIR     = $(BUILD)/place
CTS_DIR       = $(BUILD)/cts
ROUTE_DIR     = $(BUILD)/route
FINAL_DIR     = $(BUILD)/final
EQUIV_DIR     = $(BUILD)/equiv

.PHONY: all flow synth floorplan scan place cts route final views base-freeze picture equiv equiv-final check-floorplan \
	eco eco-source eco-synth eco-layout equiv-eco eco-each \
	check-place ci-place ci-flow ci signoff-early signoff report-paths clean-flow FORCE

all: flow
flow: final views picture

# Stage stamps hold a hash of the stage's input files and settings. A stamp
# is rewritten only when that hash changes, so a stage reruns when the
# content of its inputs changes and not when a file is merely touched.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' "$(strip $(1))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Runs one stage with its log and run time, and shows the log's end on failure.
define run_stage
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if ! $(2) > $(@D)/$(1).log 2>&1; then tail -40 $(@D)/$(1).log; echo "$(1): FAIL, log in $(@D)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

# SYNTHESIS
SYNTH_SETTINGS = $(TOOL_VERSIONS) $(CLOCK_PERIOD) $(LIB_FILES) $(DONT_USE_CELLS) $(FILTER_ENTRIES) \
	$(CLOCK_GATE_INSTANCES) $(SLVT_MAX_PERCENT) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_DIR)/stages
	$(call run_stage,synth,SYNTH_OUT=$(SYNTH_DIR) $(SYNTH))
	@cat $(SYNTH_DIR)/report.txt

synth: $(SYNTH_DIR)/$(TOP).v

# FLOORPLAN
FLOORPLAN_SETTINGS = $(TOOL_VERSIONS) $(CLOCK_PERIOD) $(PIN_LAYOUT_DEF) $(CORE_UTILIZATION) $(CORE_ASPECT) $(DIE_HEIGHT) $(CORE_MARGIN) \
	$(MACRO_HALO) $(MACRO_PLAN) $(MACRO_BAND_MIN) $(CHANNEL_WIDTH) $(SPINE_WIDTH) $(WEST_STRIP_SHARE) $(NORTH_PIN_PLAN) $(TAP_CELL_NAME) $(TAP_DISTANCE) \
	$(WEST_PINS) $(NORTH_PINS) $(EAST_PINS) $(SOUTH_PINS) $(IO_PLACER_H) $(IO_PLACER_V) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRID_M8_PITCH) $(GRID_M5_OFFSET) $(LIB_FILES)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v $(SDC_FILE) flow/floorplan.tcl flow/copy_pins.tcl \
		flow/power_grid.tcl flow/read_libraries.tcl $(PIN_LAYOUT_DEF) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,floorplan,NETLIST=$(SYNTH_DIR)/$(TOP).v STAGE_DIR=$(@D) $(PNR) flow/floorplan.tcl)
	@grep -h '^outline\|^WARNING: outline' $(@D)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# SCAN
SCAN_SETTINGS = $(TOOL_VERSIONS) $(SCAN_CHAINS) $(SCAN_SWAP) $(PLACE_DENSITY)

$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb $(SDC_FILE) flow/scan.tcl \
		flow/scan_stitch.tcl FORCE
	$(call stamp,$(SCAN_SETTINGS))

$(SCAN_DIR)/$(TOP).odb: $(SCAN_DIR)/inputs.sha
	$(call run_stage,scan,FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb STAGE_DIR=$(@D) $(PNR) flow/scan.tcl)
	@grep -h '^scan ' $(@D)/scan.log

scan: $(SCAN_DIR)/$(TOP).odb

# PLACEMENT
PLACE_SETTINGS = $(TOOL_VERSIONS) $(CLOCK_PERIOD) $(PLACE_DENSITY) $(PLACE_SETUP_MARGIN) $(DONT_USE_CELLS) $(REPAIR_KEEP_LOGIC) \
	$(SPARE_GRID) $(SPARE_REACH) $(SPARE_GROUP) $(subst $$,_,$(SPARE_ANCHORS)) $(SPARE_ROOT_KEEPOUT) $(SPARE_CLOCK_NEIGHBOURS) $(MACRO_HALO) $(SCAN_CHAINS)

$(PLACE_DIR)/inputs.sha: $(SCAN_DIR)/$(TOP).odb $(SDC_FILE) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
		flow/scan_record.tcl flow/report_place.tcl FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha
	$(call run_stage,place,SCAN_DB=$(SCAN_DIR)/$(TOP).odb SDC_FILE=$(SDC_FILE) STAGE_DIR=$(@D) $(PNR) flow/place.tcl)
	@cat $(@D)/metrics.txt

place: $(PLACE_DIR)/$(TOP).odb

# CLOCK TREE
CTS_SETTINGS = $(TOOL_VERSIONS) $(CLOCK_PERIOD) $(REPAIR_KEEP_LOGIC) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATES_UNIT) \
	$(CLOCK_GATES_PORT) $(CLOCK_GATE_CELL) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_TOOL_ARGS) $(CLOCK_WIRE_LAYER) \
	$(MIN_CLOCK_LAYER) $(SRAM_CLOCK_GATE) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_LEAD_CORNERS) $(SRAM_CLOCK_WINDOW) $(SRAM_CLOCK_BUFFERS) $(SRAM_TRUNK_BUFFERS) \
	$(GATE_CHAIN_DRIVERS) $(GATE_CHAIN_FILLERS) $(GATE_CHAIN_LENGTH_MAX) $(CLOCK_FREE_TREE_DELAY) $(PORT_CLOCK_ADVANCE) $(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(MACRO_HALO)

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).odb $(SDC_FILE) flow/cts.tcl flow/read_corners.tcl \
		flow/sram_leads.tcl flow/unit_gates.tcl flow/port_gates.tcl flow/sram_clocks.tcl flow/report_clock.tcl FORCE
	$(call stamp,$(CTS_SETTINGS))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha
	$(call run_stage,cts,PLACE_DB=$(PLACE_DIR)/$(TOP).odb SDC_FILE=$(SDC_FILE) STAGE_DIR=$(@D) $(PNR) flow/cts.tcl)
	@cat $(@D)/metrics.txt

cts: $(CTS_DIR)/$(TOP).odb

# ROUTING
ROUTE_SETTINGS = $(TOOL_VERSIONS) $(CLOCK_PERIOD) $(REPAIR_KEEP_LOGIC) $(ROUTE_ADJUSTMENT) $(ROUTE_OVERFLOW_MAX) $(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTED_HOLD_MARGIN) $(ROUTED_HOLD_SETUP_MARGIN) $(ROUTED_HOLD_TOOL_ARGS) \
	$(HOLD_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(CLOCK_WIRE_LAYER) \
	$(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_LEAD_CORNERS) $(SRAM_CLOCK_BUFFERS) $(SRAM_TRUNK_BUFFERS) \
	$(CLOCK_GATES_PORT) $(CLOCK_LEAF_WINDOW) $(CLOCK_LEAF_BUFFERS)

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(TOP).odb $(SDC_FILE) flow/route.tcl flow/read_corners.tcl \
		flow/sram_leads.tcl flow/clock_leaves.tcl flow/report_clock.tcl $(RCX_RULES) FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha
	$(call run_stage,route,CTS_DB=$(CTS_DIR)/$(TOP).odb SDC_FILE=$(SDC_FILE) STAGE_DIR=$(@D) $(PNR) flow/route.tcl)
	@cat $(@D)/metrics.txt

route: $(ROUTE_DIR)/$(TOP).odb

# FINAL
FINAL_SETTINGS = $(TOOL_VERSIONS) $(SCAN_CHAINS) $(FILL_CELLS) $(GDS_FILES) $(GDS_ALLOW_EMPTY) $(KLAYOUT_TECH)

$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/$(TOP).odb flow/final.tcl flow/scan_record.tcl FORCE
	$(call stamp,$(FINAL_SETTINGS))

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha
	$(call run_stage,final,ROUTE_DB=$(ROUTE_DIR)/$(TOP).odb STAGE_DIR=$(@D) $(PNR) flow/final.tcl)

# The GDS is streamed by KLayout from the final DEF.
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb flow/stream_gds.py
	$(call run_stage,gds,klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL_DIR)/$(TOP).def -rd gds_file=$@)
	@tail -1 $(@D)/gds.log

final: $(FINAL_DIR)/$(TOP).gds

# HAND-OFF VIEWS
# One session for each corner, since a timing model written with several
# corners loaded takes the slow clock-to-output at every corner.
VIEW_DIR = $(FINAL_DIR)/views
VIEW_SDC = $(VIEW_DIR)/func_no_driver.sdc

$(VIEW_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).gds flow/views.tcl $(SDC_FILE) constraints/shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC_FILE) > $(VIEW_SDC)
	cp $(SDC_FILE) constraints/shift.sdc $(@D)/
	$(call run_stage,views_slow,VIEW_CORNER=slow VIEW_LIB_FILES="$(LIB_FILES)" VIEW_SDC=$(VIEW_SDC) \
		FINAL_DB=$(FINAL_DIR)/$(TOP).odb VIEW_DIR=$(@D) $(PNR) flow/views.tcl)
	$(call run_stage,views_fast,VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIB_FILES)" VIEW_SDC=$(VIEW_SDC) \
		FINAL_DB=$(FINAL_DIR)/$(TOP).odb VIEW_DIR=$(@D) $(PNR) flow/views.tcl)

views: $(VIEW_DIR)/$(TOP).lef

# BASE FREEZE
# Every late change starts from the routed base, whose outline, pins, macros,
# power grid and clock buffers stay as they are. The base's database, DEF,
# netlists, scan chains and the views that no constraint changes are copied
# to build/freeze with their checksums. A freeze over a different base fails
# unless REFREEZE=1, so that no change starts from a moved layout by mistake.
FREEZE_DIR     = build/freeze
FREEZE_SOURCES = $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v \
	$(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/chains.txt $(PLACE_DIR)/spares.txt $(VIEW_DIR)/$(TOP).lef \
	$(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP)_fast.spef

base-freeze: $(FINAL_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef
	@sources=$$(sha256sum $(FREEZE_SOURCES) $(SYNTH_DIR)/$(TOP).v); \
	if [ -f $(FREEZE_DIR)/SOURCES ]; then \
		if [ "$$sources" = "$$(cat $(FREEZE_DIR)/SOURCES)" ]; then echo "base-freeze: $(FREEZE_DIR) holds this base"; exit 0; fi; \
		if [ "$(REFREEZE)" != 1 ]; then echo "base-freeze: FAIL, $(FREEZE_DIR) holds another base (REFREEZE=1 replaces it)"; exit 1; fi; \
	fi; \
	rm -rf $(FREEZE_DIR) && mkdir -p $(FREEZE_DIR) && \
	cp $(FREEZE_SOURCES) $(FREEZE_DIR)/ && cp $(SYNTH_DIR)/$(TOP).v $(FREEZE_DIR)/$(TOP)_synth.v && \
	printf '%s\n' "$$sources" > $(FREEZE_DIR)/SOURCES && \
	{ git rev-parse HEAD; git status --porcelain -- rtl constraints flow tools Makefile; } > $(FREEZE_DIR)/commit.txt && \
	(cd $(FREEZE_DIR) && sha256sum $(notdir $(FREEZE_SOURCES)) $(TOP)_synth.v > MANIFEST) && \
	echo "base-freeze: $(FREEZE_DIR) written from $$(head -1 $(FREEZE_DIR)/commit.txt)"

# LATE CHANGES
# Each late change has a patch of the RTL and one of the model and testbench
# in eco/, applied in order to a copy under build/eco, which is synthesized
# for the equivalence proof and the testbench. Its layout is a patch of edit
# commands on the frozen netlist (eco/CHANGE_edits.tcl), applied to the
# frozen database by flow/eco.tcl. ECO_CHANGES picks the changes, so either
# can be built alone.
ECO_CHANGES ?= write_slot stale_expansions
ECO_VARIANT ?= eco
# A variant named metal* is built as a metal-only change of the base.
ECO_STAGE   ?= $(if $(filter metal%,$(ECO_VARIANT)),metal,layers)
ECO_DIR      = build/eco/$(ECO_VARIANT)
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(foreach change,$(ECO_CHANGES),eco/$(change)_rtl.patch eco/$(change)_bench.patch)
ECO_FINAL    = $(ECO_DIR)/final
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
	tr ' ' '\n' | sed 's|^|$(ECO_SRC)/|') $(filter rtl/macros/%,$(RTL_FILES))

$(ECO_DIR)/source.sha: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv rtl/macros/*.sv model/*.sv tb/*.sv) FORCE
	$(call stamp,$(ECO_CHANGES))

$(ECO_SRC)/design.json: $(ECO_DIR)/source.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
		echo "eco: applied $$patch"; \
	done
	@sha256sum $(ECO_PATCHES) > $(ECO_SRC)/PATCHES
	@python3 scripts/eco_design.py $(ECO_SRC) $(ECO_DIR)/design.json

eco-source: $(ECO_SRC)/design.json

$(FREEZE_DIR)/SOURCES:
	@$(MAKE) --no-print-directory base-freeze

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/design.json $(SDC_FILE) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS) $(shell cat $(ECO_RTL) | sha256sum))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	@rm -rf $(ECO_DIR)/synth/stages
	$(call run_stage,synth,SYNTH_OUT=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" $(SYNTH))
	@cat $(ECO_DIR)/synth/report.txt

ECO_SETTINGS = $(TOOL_VERSIONS) $(CLOCK_PERIOD) $(REPAIR_KEEP_LOGIC) $(ECO_SETUP_MARGIN) $(ROUTED_HOLD_MARGIN) $(ROUTED_HOLD_TOOL_ARGS) $(HOLD_CELLS) \
	$(DONT_USE_CELLS) $(ROUTE_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	$(CLOCK_WIRE_LAYER) $(FILL_CELLS) $(SCAN_CHAINS)

ECO_EDITS = $(foreach change,$(ECO_CHANGES),eco/$(change)_edits.tcl)

# METAL-ONLY CHANGE
# The patches' gates and registers are spare cells of the base
# (eco/CHANGE_metal.tcl, with the commands of flow/metal_edits.tcl), and only
# the nets whose pins change are drawn again. The stage first proves that
# the frozen base is the one that the base digest records, the digest of
# the released base's layers below M1 and of its placement written by
# scripts/base_digest.py. The router draws the touched nets in a session of
# its own from the DEF, with every other net held as a special net, and
# their wiring is spliced into the base's DEF.
METAL_EDITS = $(foreach change,$(ECO_CHANGES),eco/$(change)_metal.tcl)
BASE_DIGEST = eco/base_digest.txt

ifeq ($(ECO_STAGE),metal)

$(ECO_FINAL)/inputs.sha: $(METAL_EDITS) $(BASE_DIGEST) $(FREEZE_DIR)/SOURCES $(SDC_FILE) flow/metal.tcl flow/metal_edits.tcl \
		flow/eco_edits.tcl flow/metal_route.tcl flow/metal_final.tcl scripts/def_splice.py scripts/base_digest.py \
		flow/read_corners.tcl flow/scan_record.tcl flow/report_clock.tcl $(RCX_RULES) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(CLOCK_PERIOD) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS) $(SCAN_CHAINS) \
		$(ECO_CHANGES) $(shell cat $(FREEZE_DIR)/MANIFEST 2>/dev/null | sha256sum))

$(ECO_FINAL)/$(TOP).odb: $(ECO_FINAL)/inputs.sha
	@mkdir -p $(@D)/reports
	@python3 scripts/base_digest.py verify $(BASE_DIGEST) $(FREEZE_DIR)/$(TOP).gds $(FREEZE_DIR)/$(TOP).def \
		| tee $(@D)/base_digest.txt; exit $${PIPESTATUS[0]}
	$(call run_stage,metal_edit,BASE_DB=$(FREEZE_DIR)/$(TOP).odb ECO_CHANGES="$(ECO_CHANGES)" \
		SDC_FILE=$(SDC_FILE) STAGE_DIR=$(@D) $(PNR) flow/metal.tcl)
	$(call run_stage,metal_route,EDITED_DEF=$(@D)/edited.def TOUCHED_NETS=$(@D)/drawn_nets.txt \
		ROUTED_DEF=$(@D)/routed.def STAGE_DIR=$(@D) $(PNR) flow/metal_route.tcl)
	python3 scripts/def_splice.py $(@D)/edited.def $(@D)/routed.def $(@D)/drawn_nets.txt $(@D)/metal.def
	$(call run_stage,metal_final,METAL_DEF=$(@D)/metal.def SDC_FILE=$(SDC_FILE) STAGE_DIR=$(@D) \
		$(PNR) flow/metal_final.tcl)
	@rm -f $(@D)/edited.def $(@D)/routed.def $(@D)/metal.def
	@cat $(@D)/metrics.txt
else
$(ECO_FINAL)/inputs.sha: $(ECO_EDITS) $(FREEZE_DIR)/SOURCES $(SDC_FILE) flow/eco.tcl flow/eco_edits.tcl \
		flow/read_corners.tcl flow/scan_record.tcl flow/report_clock.tcl $(RCX_RULES) FORCE
	$(call stamp,$(ECO_SETTINGS) $(ECO_CHANGES) $(shell cat $(FREEZE_DIR)/MANIFEST 2>/dev/null | sha256sum))

$(ECO_FINAL)/$(TOP).odb: $(ECO_FINAL)/inputs.sha
	$(call run_stage,eco,BASE_DB=$(FREEZE_DIR)/$(TOP).odb ECO_CHANGES="$(ECO_CHANGES)" \
		SDC_FILE=$(SDC_FILE) STAGE_DIR=$(@D) $(PNR) flow/eco.tcl)
	@cat $(@D)/metrics.txt
endif

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).odb flow/stream_gds.py
	$(call run_stage,gds,klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_FINAL)/$(TOP).def -rd gds_file=$@)
	@tail -1 $(@D)/gds.log

$(ECO_FINAL)/views/$(TOP).lef: $(ECO_FINAL)/$(TOP).gds flow/views.tcl $(SDC_FILE) constraints/shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC_FILE) > $(@D)/func_no_driver.sdc
	cp $(SDC_FILE) constraints/shift.sdc $(@D)/
	$(call run_stage,views_slow,VIEW_CORNER=slow VIEW_LIB_FILES="$(LIB_FILES)" VIEW_SDC=$(@D)/func_no_driver.sdc \
		FINAL_DB=$(ECO_FINAL)/$(TOP).odb VIEW_DIR=$(@D) $(PNR) flow/views.tcl)
	$(call run_stage,views_fast,VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIB_FILES)" VIEW_SDC=$(@D)/func_no_driver.sdc \
		FINAL_DB=$(ECO_FINAL)/$(TOP).odb VIEW_DIR=$(@D) $(PNR) flow/views.tcl)

# The final netlist of the change against the patched RTL.
# A metal-only change implements its registers on spare flops, which keep
# their own names, so the proof reads a copy of the netlist in which each
# used spare flop takes the name of the register it implements.
ifeq ($(ECO_STAGE),metal)
EQUIV_NETLIST = $(ECO_FINAL)/$(TOP)_registers.v
$(EQUIV_NETLIST): $(ECO_FINAL)/$(TOP).gds scripts/spare_names.py
	python3 scripts/spare_names.py $(ECO_FINAL)/reports/spares_used.txt $(ECO_FINAL)/$(TOP).v $@
else
EQUIV_NETLIST = $(ECO_FINAL)/$(TOP).v
endif

equiv-eco: $(ECO_FINAL)/$(TOP).gds $(ECO_DIR)/synth/$(TOP).v $(EQUIV_NETLIST)
	@if RTL_FILES="$(ECO_RTL)" $(EQUIV) $(EQUIV_NETLIST) $(ECO_DIR)/equiv $(ECO_DIR)/synth/stages; \
	then echo "equiv-eco: PASS"; else echo "equiv-eco: FAIL, see $(ECO_DIR)/equiv/equiv.out"; exit 1; fi

# Each change alone, laid into the frozen base and proven against the RTL
# with that patch alone.
ECO_ALONE = write_slot stale_expansions

eco-each:
	@status=0; \
	for change in $(ECO_ALONE); do \
		$(MAKE) --no-print-directory eco-layout equiv-eco ECO_VARIANT=$$change ECO_CHANGES=$$change || status=1; \
		grep -h '^setup_wns_slow_ps\|^hold_wns_fast_ps\|^cells_' build/eco/$$change/final/metrics.txt | \
			sed "s/^/eco-each $$change: /"; \
	done; \
	exit $$status

eco-synth: $(ECO_DIR)/synth/$(TOP).v
eco-layout: $(ECO_FINAL)/$(TOP).gds
eco: $(ECO_SRC)/design.json $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/views/$(TOP).lef

# The digest of the frozen base, written once for the base whose layers are
# released and committed with it.
.PHONY: base-digest
base-digest: $(FREEZE_DIR)/SOURCES
	python3 scripts/base_digest.py write $(BASE_DIGEST) $(FREEZE_DIR)/$(TOP).gds $(FREEZE_DIR)/$(TOP).def

# The metal-only revision, with both changes, and the write slot alone as
# a metal-only change too, since it is the change that may come late.
.PHONY: metal metal-write-slot
metal:
	@$(MAKE) --no-print-directory ECO_VARIANT=metal eco
metal-write-slot:
	@$(MAKE) --no-print-directory ECO_VARIANT=metal_write_slot ECO_CHANGES=write_slot eco-layout equiv-eco

# SPEED GRADE BUILD
# A grade is laid out from the base's synthesis inputs at its own period,
# after the base, whose layout gives it its pins. Its design description is
# the base's at that period, for the testbench and sign-off.
.PHONY: grade-900mhz grade-layout

grade-900mhz: final views
	@$(MAKE) --no-print-directory GRADE=900mhz grade-layout

grade-layout: $(BUILD)/design.json final views picture

$(BUILD)/design.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $@ $$(python3 -c 'print($(CLOCK_PERIOD) / 1000)') flow/settings_$(GRADE).mk

# COMPACT DERIVATIVE
# The base's RTL, synthesized as the base is, laid out in its own outline
# with its own macro plan, pins and grid.
.PHONY: compact regions

compact:
	@$(MAKE) --no-print-directory GRADE=compact grade-layout

# Row area and placed cell area by region of the macro plan.
$(PLACE_DIR)/regions.txt: $(PLACE_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).odb flow/report_regions.tcl
	@REGIONS_DEF=$(PLACE_DIR)/$(TOP).def REGIONS_FILE=$(FLOORPLAN_DIR)/regions.txt REGIONS_REPORT=$@ \
		$(PNR) flow/report_regions.tcl > $(PLACE_DIR)/regions.log 2>&1 || { tail -5 $(PLACE_DIR)/regions.log; exit 1; }
	@cat $@

regions: $(PLACE_DIR)/regions.txt

# PICTURE
export PICTURE_RESOLUTION ?= 0.25
# Side of the density heat map's bins, in um
DENSITY_BIN = 4

$(PLACE_DIR)/$(TOP).png: $(PLACE_DIR)/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/$(TOP).def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

$(ROUTE_DIR)/$(TOP).png: $(ROUTE_DIR)/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(ROUTE_DIR)/$(TOP).def PICTURE_FILE=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1

# Global-route congestion of the placed cells, as a heat map over the cells.
$(PLACE_DIR)/congestion.png: $(PLACE_DIR)/$(TOP).odb flow/picture_congestion.tcl
	PICTURE_DEF=$(PLACE_DIR)/$(TOP).def PICTURE_FILE=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/picture_congestion.tcl > $(PLACE_DIR)/congestion.log 2>&1

.PHONY: congestion
congestion: $(PLACE_DIR)/congestion.png

# The layout picture needs the GUI for its highlights, labels and heat map.
# The heat map is built without the macros, whose pixels are pasted back from
# a second view.
LAYOUT_PICTURE_DIR = $(FINAL_DIR)/picture

# $(1) stage folder
define layout_picture
$(1)/picture/$(TOP)_layout.png: $(1)/$(TOP).odb flow/picture_layout.tcl flow/picture_compose.py
	@mkdir -p $$(@D)
	PICTURE_DEF=$(1)/$(TOP).def PICTURE_DIR=$$(@D) PICTURE_PANEL_WIDTH=1400 PICTURE_CLOCK=clk \
		PICTURE_PIN_LAYERS="$(IO_PLACER_H) $(IO_PLACER_V)" PICTURE_PIN_COLOR="#607090" PICTURE_DENSITY_BIN=$(DENSITY_BIN) \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture_layout.tcl > $$(@D)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_compose.py -rd folder=$$(@D) -rd output=$$@ \
		>> $$(@D)/picture.log 2>&1
endef
$(eval $(call layout_picture,$(FINAL_DIR)))

# The same picture of a placement, to judge a floorplan before the tree.
$(eval $(call layout_picture,$(PLACE_DIR)))
.PHONY: place-picture
place-picture: $(PLACE_DIR)/picture/$(TOP)_layout.png

picture: $(PLACE_DIR)/$(TOP).png $(ROUTE_DIR)/$(TOP).png $(LAYOUT_PICTURE_DIR)/$(TOP)_layout.png

# CHECKS
# Each check prints one PASS or FAIL line of its own and fails the target.
check-place: $(PLACE_DIR)/$(TOP).odb
	@SCAN_DB=$(PLACE_DIR)/$(TOP).odb $(PNR) flow/check_place.tcl > $(PLACE_DIR)/check_place.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(PLACE_DIR)/check_place.log; \
	if [ $$status -eq 0 ]; then echo "check-place: PASS"; else echo "check-place: FAIL"; exit 1; fi

equiv: $(PLACE_DIR)/$(TOP).odb
	@if $(EQUIV) $(PLACE_DIR)/$(TOP).v $(EQUIV_DIR) $(SYNTH_DIR)/stages; \
	then echo "equiv: PASS"; else echo "equiv: FAIL, see $(EQUIV_DIR)/equiv.out"; exit 1; fi

equiv-final: $(FINAL_DIR)/$(TOP).gds
	@if $(EQUIV) $(FINAL_DIR)/$(TOP).v $(BUILD)/equiv_final $(SYNTH_DIR)/stages; \
	then echo "equiv-final: PASS"; else echo "equiv-final: FAIL, see $(BUILD)/equiv_final/equiv.out"; exit 1; fi

check-floorplan: $(PLACE_DIR)/$(TOP).odb
	@CHECK_DEF=$(PLACE_DIR)/$(TOP).def CHAINS_FILE=$(PLACE_DIR)/chains.txt \
	SYNTH_AREA=$$(awk '$$1 == "area" {print $$2}' $(SYNTH_DIR)/report.txt) \
	$(PNR) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(PLACE_DIR)/check_floorplan.log; \
	if [ $$status -ne 0 ]; then tail -3 $(PLACE_DIR)/check_floorplan.log; exit 1; fi

# CI
ci-place:
	@$(MAKE) --no-print-directory place && $(MAKE) --no-print-directory check-place

ci-flow:
	@failed=0; \
	for step in place check-place equiv check-floorplan; do \
		$(MAKE) --no-print-directory $$step || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ci-flow: PASS"; else echo "ci-flow: FAIL"; exit 1; fi

ci:
	scripts/ci.sh

signoff-early: $(PLACE_DIR)/$(TOP).odb
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) --early $(PLACE_DIR)/$(TOP).def --out build/signoff/early

# SIGN-OFF
# Both revisions, the metal-only revision, the 900 MHz grade and the compact
# derivative from synthesis to GDS and views, the base frozen first and the
# late changes built on it, then for each design the sign-off run and the
# project's own checks, the equivalence proof of each change's final netlist
# against the patched RTL (the write slot alone also as a metal-only
# change), and last the hand-off sets.
# Every verdict is reported before the target fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final views picture base-freeze eco metal grade-900mhz compact
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	$(MAKE) --no-print-directory eco-each || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	$(MAKE) --no-print-directory equiv-eco ECO_VARIANT=metal || status=1; \
	$(MAKE) --no-print-directory metal-write-slot || status=1; \
	signoff run signoff/$(TOP)_metal.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks-metal || status=1; \
	signoff run signoff/$(TOP)_900mhz.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks-900mhz || status=1; \
	signoff run signoff/$(TOP)_compact.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks-compact || status=1; \
	$(MAKE) --no-print-directory handoff IDLE_POWER_RESULT_ECO=build/checks_eco/check-idle-power.log \
		IDLE_POWER_RESULT_METAL=build/checks_metal/check-idle-power.log \
		IDLE_POWER_RESULT_900MHZ=build/checks_900mhz/check-idle-power.log \
		IDLE_POWER_RESULT_COMPACT=build/checks_compact/check-idle-power.log || status=1; \
	exit $$status

# PATH REPORT
# The worst path to each endpoint of a built layout, at the period that
# PATHS_PERIOD gives (in ps), to find what a shorter clock would break. It
# reads the database as it is and rebuilds nothing.
PATHS_FROM   ?= $(FINAL_DIR)
PATHS_PERIOD ?= $(CLOCK_PERIOD)
PATHS_FILE   ?= $(PATHS_FROM)/paths_$(PATHS_PERIOD).txt
PATHS_COUNT  ?= 4000

report-paths: flow/report_paths.tcl
	@test -f $(PATHS_FROM)/$(TOP).odb || { echo "report-paths: FAIL, no $(PATHS_FROM)/$(TOP).odb"; exit 1; }
	@mkdir -p $(dir $(PATHS_FILE))
	@CLOCK_PERIOD=$(PATHS_PERIOD) FINAL_DB=$(PATHS_FROM)/$(TOP).odb SPEF_DIR=$(wildcard $(PATHS_FROM)/views) \
		PATHS_FILE=$(PATHS_FILE) PATHS_COUNT=$(PATHS_COUNT) $(PNR) flow/report_paths.tcl > $(PATHS_FILE:.txt=.log) 2>&1 || \
		{ tail -20 $(PATHS_FILE:.txt=.log); echo "report-paths: FAIL"; exit 1; }
	@echo "report-paths: $(PATHS_FILE)"

# UNIT CLOCK GATES
# Each unit gate's place, driver, enable slack and clock arrivals against the
# registers behind it, on the routed layout with wires extracted as the route
# stage extracts them. The ECO revision's routing is in its final database.
.PHONY: unit-gates unit-gates-eco

# $(1) routed database, $(2) report folder
define unit_gates
	@test -f $(1) || { echo "$@: FAIL, no $(1)"; exit 1; }
	@mkdir -p $(2) && rm -f $(2)/unit_gates.txt
	@UNIT_GATES_DB=$(1) UNIT_GATES_DIR=$(2) SDC_FILE=$(SDC_FILE) $(PNR) flow/report_unit_gates.tcl \
		> $(2)/unit_gates.log 2>&1 || { tail -5 $(2)/unit_gates.log; echo "$@: FAIL"; exit 1; }
	@cat $(2)/unit_gates.txt
endef

unit-gates: $(SDC_FILE) flow/report_unit_gates.tcl
	$(call unit_gates,$(ROUTE_DIR)/$(TOP).odb,$(ROUTE_DIR)/unit_gates)

unit-gates-eco: $(SDC_FILE) flow/report_unit_gates.tcl
	$(call unit_gates,$(ECO_FINAL)/$(TOP).odb,$(ECO_FINAL)/unit_gates)

# PORT CLOCK GATES
# Every clock gate enabled from a port, on the final layout with its views'
# parasitics: place against its edge and registers, clock arrival, enable
# slack, and the idle power of its trunk from check-idle-split on the same
# layout.
PORT_GATES_FROM   ?= $(FINAL_DIR)
PORT_GATES_SPLIT  ?= build/checks$(if $(GRADE),_$(GRADE))/check-idle-split
PORT_GATES_REPORT ?= $(PORT_GATES_FROM)/port_gates.txt
PORT_GATES_SECTIONS = PLACE TIMING UNGATED_TRUNK

.PHONY: port-gates
port-gates: flow/report_port_gates.tcl
	@for file in $(PORT_GATES_FROM)/$(TOP).odb $(PORT_GATES_FROM)/$(TOP).def $(SDC_FILE) \
		$(PORT_GATES_FROM)/views/$(TOP)_slow.spef $(PORT_GATES_FROM)/views/$(TOP)_fast.spef $(PORT_GATES_SPLIT)/split.txt; do \
		test -f $$file || { echo "port-gates: FAIL, no $$file"; exit 1; }; \
	done
	@digest=$$(sha256sum $(PORT_GATES_FROM)/$(TOP).def | cut -c 1-12); \
	grep -q "layout sha256 $$digest," $(PORT_GATES_SPLIT)/split.txt || \
		{ echo "port-gates: FAIL, $(PORT_GATES_SPLIT) is not of $(PORT_GATES_FROM)/$(TOP).def"; exit 1; }
	@mkdir -p $(dir $(PORT_GATES_REPORT)) && rm -f $(PORT_GATES_REPORT)
	@PORT_GATES_DB=$(PORT_GATES_FROM)/$(TOP).odb PORT_GATES_SPEF_DIR=$(PORT_GATES_FROM)/views \
		PORT_GATES_SPLIT=$(PORT_GATES_SPLIT) PORT_GATES_REPORT=$(PORT_GATES_REPORT) SDC_FILE=$(SDC_FILE) \
		$(PNR) flow/report_port_gates.tcl > $(PORT_GATES_REPORT:.txt=.log) 2>&1 || \
		{ rm -f $(PORT_GATES_REPORT); tail -5 $(PORT_GATES_REPORT:.txt=.log); echo "port-gates: FAIL, log in $(PORT_GATES_REPORT:.txt=.log)"; exit 1; }
	@for section in $(PORT_GATES_SECTIONS); do \
		grep -q "^$${section//_/ } (" $(PORT_GATES_REPORT) || { echo "port-gates: FAIL, no $${section//_/ } section in $(PORT_GATES_REPORT)"; exit 1; }; \
	done
	@cat $(PORT_GATES_REPORT)

# REFILL POCKET
# The gap between the C-BTB macros against the rest of the die: density in
# the layout picture's bins, hold buffers, detours of the nets with a pin
# there, and the fill predecode sum paths. POCKET_STAGE is a routed stage
# (final or route) or the placement (place), which is measured on a global
# route of its own that is not saved.
POCKET_STAGE    ?= final
POCKET_FROM     ?= $(BUILD)/$(POCKET_STAGE)
POCKET_REPORT   ?= $(POCKET_FROM)/pocket.txt
POCKET_ROUTED   ?= $(if $(filter place,$(POCKET_STAGE)),0,1)
POCKET_SECTIONS  = DENSITY HOLD_BUFFERS DETOUR FILL_PREDECODE_SUM

.PHONY: refill-pocket
refill-pocket: flow/report_pocket.tcl
	@test -f $(POCKET_FROM)/$(TOP).def || { echo "refill-pocket: FAIL, no $(POCKET_FROM)/$(TOP).def"; exit 1; }
	@mkdir -p $(dir $(POCKET_REPORT)) && rm -f $(POCKET_REPORT)
	@POCKET_DEF=$(POCKET_FROM)/$(TOP).def POCKET_ROUTED=$(POCKET_ROUTED) POCKET_BIN=$(DENSITY_BIN) \
		POCKET_REPORT=$(POCKET_REPORT) $(PNR) flow/report_pocket.tcl > $(POCKET_REPORT:.txt=.log) 2>&1 || \
		{ rm -f $(POCKET_REPORT); tail -5 $(POCKET_REPORT:.txt=.log); echo "refill-pocket: FAIL, log in $(POCKET_REPORT:.txt=.log)"; exit 1; }
	@for section in $(POCKET_SECTIONS); do \
		grep -q "^$${section//_/ } (" $(POCKET_REPORT) || { echo "refill-pocket: FAIL, no $${section//_/ } section in $(POCKET_REPORT)"; exit 1; }; \
	done
	@cat $(POCKET_REPORT)

# HOLD CELLS BY CAUSE
# Every hold cell of a routed layout, charged to the worst hold path through
# it at HOLD_CELLS_CORNER: SRAM inputs by macro, port inputs by interface,
# register to register, scan shift and the rest, with the clock arrivals and
# hold requirement of those paths. The layout's views give the parasitics.
HOLD_CELLS_FROM    ?= $(FINAL_DIR)
HOLD_CELLS_CORNER  ?= fast
HOLD_CELLS_REPORT  ?= $(HOLD_CELLS_FROM)/hold_cells_$(HOLD_CELLS_CORNER).txt
HOLD_CELLS_SECTIONS = HOLD_CELLS_BY_CLASS GROUPS

.PHONY: hold-cells
hold-cells: flow/report_hold_cells.tcl
	@for file in $(HOLD_CELLS_FROM)/$(TOP).odb $(SDC_FILE) $(HOLD_CELLS_FROM)/views/$(TOP)_slow.spef \
		$(HOLD_CELLS_FROM)/views/$(TOP)_fast.spef; do \
		test -f $$file || { echo "hold-cells: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(HOLD_CELLS_REPORT)) && rm -f $(HOLD_CELLS_REPORT)
	@HOLD_CELLS_DB=$(HOLD_CELLS_FROM)/$(TOP).odb HOLD_CELLS_SPEF_DIR=$(HOLD_CELLS_FROM)/views \
		HOLD_CELLS_CORNER=$(HOLD_CELLS_CORNER) HOLD_CELLS_REPORT=$(HOLD_CELLS_REPORT) SDC_FILE=$(SDC_FILE) \
		$(PNR) flow/report_hold_cells.tcl > $(HOLD_CELLS_REPORT:.txt=.log) 2>&1 || \
		{ rm -f $(HOLD_CELLS_REPORT); tail -5 $(HOLD_CELLS_REPORT:.txt=.log); echo "hold-cells: FAIL, log in $(HOLD_CELLS_REPORT:.txt=.log)"; exit 1; }
	@for section in $(HOLD_CELLS_SECTIONS); do \
		grep -q "^$${section//_/ } (" $(HOLD_CELLS_REPORT) || { echo "hold-cells: FAIL, no $${section//_/ } section in $(HOLD_CELLS_REPORT)"; exit 1; }; \
	done
	@cat $(HOLD_CELLS_REPORT)

# HOLD CORRELATION
# Hold slack of every endpoint near the worst, on the flow's extracted wires
# (the layout's views) and on a sign-off run's parasitics (its --out folder),
# both in one session with the functional constraints. The routed hold
# margin in flow/settings.mk is set from the largest difference.
CORRELATION_FROM    ?= $(FINAL_DIR)
CORRELATION_SIGNOFF ?= build/signoff/$(TOP)-$(if $(GRADE),$(GRADE),base)
CORRELATION_WINDOW  ?= 20
CORRELATION_REPORT  ?= $(CORRELATION_FROM)/hold_correlation.txt

.PHONY: hold-correlation
hold-correlation: flow/report_hold_correlation.tcl
	@for file in $(CORRELATION_FROM)/$(TOP).odb $(CORRELATION_FROM)/views/$(TOP)_slow.spef \
		$(CORRELATION_FROM)/views/$(TOP)_fast.spef $(CORRELATION_SIGNOFF)/parasitics/SS.spef \
		$(CORRELATION_SIGNOFF)/parasitics/FF.spef; do \
		test -f $$file || { echo "hold-correlation: FAIL, no $$file"; exit 1; }; \
	done
	@rm -f $(CORRELATION_REPORT)
	@CORRELATION_DB=$(CORRELATION_FROM)/$(TOP).odb CORRELATION_FLOW_SPEF_DIR=$(CORRELATION_FROM)/views \
		CORRELATION_SIGNOFF_SPEF_DIR=$(CORRELATION_SIGNOFF)/parasitics CORRELATION_WINDOW=$(CORRELATION_WINDOW) \
		CORRELATION_REPORT=$(CORRELATION_REPORT) SDC_FILE=$(SDC_FILE) \
		$(PNR) flow/report_hold_correlation.tcl > $(CORRELATION_REPORT:.txt=.log) 2>&1 || \
		{ rm -f $(CORRELATION_REPORT); tail -5 $(CORRELATION_REPORT:.txt=.log); echo "hold-correlation: FAIL, log in $(CORRELATION_REPORT:.txt=.log)"; exit 1; }
	@grep -q "^HOLD SLACK CORRELATION (" $(CORRELATION_REPORT) || { echo "hold-correlation: FAIL, no section in $(CORRELATION_REPORT)"; exit 1; }
	@cat $(CORRELATION_REPORT)

# STATIC DROP BY LAYER
# The router's analysis of the final layout's grid with the instance powers
# of a sign-off run that held the ir check (IR_FROM, its --out folder), and
# the drop at each rail's worst node split by layer and via level. The
# supply is the typical corner's, at which the sign-off gives the drop.
IR_FROM         ?= build/signoff/ir
IR_CONFIG       ?= signoff/$(TOP)$(if $(GRADE),_$(GRADE)).toml
IR_DIR          ?= $(FINAL_DIR)/ir_layers
IR_SUPPLY_VOLTS  = 0.7

.PHONY: ir-layers
ir-layers: flow/ir_layers.tcl scripts/ir_layers.py
	@PNR="$(PNR)" python3 scripts/ir_layers.py --config $(IR_CONFIG) --signoff $(IR_FROM) \
		--db $(FINAL_DIR)/$(TOP).odb --out $(IR_DIR) --supply $(IR_SUPPLY_VOLTS)

clean-flow:
	rm -rf $(BUILD)

# PROJECT CHECKS
-include scripts/checks.mk

# HAND-OFF SETS
-include scripts/handoff.mk

# DRC DRAWS AND THEIR COVERAGE
-include scripts/drc_draws.mk
