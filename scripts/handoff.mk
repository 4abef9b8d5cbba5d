$(if $(ECO_FINAL),,$(error scripts/handoff.mk needs ECO_FINAL: include it after the LATE CHANGES section of the Makefile))

.PHONY: handoff

HANDOFF_DIR     = build/handoff
HANDOFF_CORNERS = slow fast

# Liberty set of each corner
corner_libs_slow = $(LIB_FILES)
corner_libs_fast = $(FAST_LIB_FILES)

# README line of each mode
handoff_title_func  = functional constraints (clk)
handoff_title_shift = scan shift constraints (scan_clk)

# The idle-power check writes its result line to the same file for either
# revision, so each set names its own result.
IDLE_POWER_RESULT_BASE ?= $(CHECKS_DIR)/check-idle-power.log
IDLE_POWER_RESULT_ECO  ?= $(CHECKS_DIR)/check-idle-power.log
IDLE_POWER_RESULT_900MHZ ?= build/checks_900mhz/check-idle-power.log
IDLE_POWER_RESULT_COMPACT ?= build/checks_compact/check-idle-power.log
IDLE_POWER_RESULT_METAL ?= build/checks_metal/check-idle-power.log

HANDOFF_ECO_FILES = flow/eco.tcl flow/eco_edits.tcl eco/write_slot_edits.tcl eco/stale_expansions_edits.tcl \
	$(wildcard eco/*.patch eco/*.rst)

# The metal-only revision's set adds its mapping and edit scripts, the
# digest of the base, and the layer and net comparisons against that base.
METAL_DIR = build/eco/metal
HANDOFF_METAL_FILES = flow/metal.tcl flow/metal_edits.tcl flow/metal_route.tcl flow/metal_final.tcl \
	flow/eco_edits.tcl scripts/def_splice.py eco/write_slot_metal.tcl eco/stale_expansions_metal.tcl \
	$(BASE_DIGEST) $(METAL_DIR)/final/touched_nets.txt $(METAL_DIR)/final/reports/spares_used.txt \
	$(METAL_DIR)/final/reports/spares_left.txt build/checks_metal/check-layers.log build/checks_metal/check-nets.log \
	build/checks_metal/check-base-digest.log $(wildcard eco/*.patch eco/*.rst)

# STANDALONE CONSTRAINTS
# One file for each mode and corner. It is written on the final database in
# a session that loads that corner alone, then read back in a fresh session
# of the same corner, and kept only when both time that corner alike.
# $(1) revision, $(2) final folder, $(3) mode, $(4) project constraints,
# $(5) clock period in ps, $(6) corner
define handoff_sdc_corner
$(HANDOFF_DIR)/work/$(1)/$(3)_$(6).sdc: $(2)/$(TOP).odb $(2)/views/$(TOP).lef $(4) flow/handoff_sdc.tcl
	@rm -f $$@
	$$(call run_stage,$(3)_$(6)_sdc,HANDOFF_STEP=write HANDOFF_MODE=$(3) HANDOFF_CORNER=$(6) \
		HANDOFF_LIB_FILES="$$(corner_libs_$(6))" CLOCK_PERIOD=$(5) HANDOFF_SOURCE_SDC=$(4) \
		HANDOFF_SDC=$$(@D)/$(3)_$(6).new.sdc HANDOFF_RECORD=$$(@D)/$(3)_$(6).slack \
		FINAL_DB=$(2)/$(TOP).odb SPEF_DIR=$(2)/views $$(PNR) flow/handoff_sdc.tcl)
	$$(call run_stage,$(3)_$(6)_sdc_check,HANDOFF_STEP=check HANDOFF_MODE=$(3) HANDOFF_CORNER=$(6) \
		HANDOFF_LIB_FILES="$$(corner_libs_$(6))" HANDOFF_SDC=$$(@D)/$(3)_$(6).new.sdc \
		HANDOFF_RECORD=$$(@D)/$(3)_$(6).slack FINAL_DB=$(2)/$(TOP).odb SPEF_DIR=$(2)/views \
		$$(PNR) flow/handoff_sdc.tcl)
	@sed -n '/^check at /,/^handoff_sdc: PASS/p' $$(@D)/$(3)_$(6)_sdc_check.log
	@mv $$(@D)/$(3)_$(6).new.sdc $$@

handoff-$(1): $(HANDOFF_DIR)/work/$(1)/$(3)_$(6).sdc
handoff_lines_$(1) += $(3)_$(6).sdc "$(handoff_title_$(3)), $(6) corner"
endef

# $(1) revision, $(2) final folder, $(3) mode, $(4) project constraints,
# $(5) clock period in ps
define handoff_sdc
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_corner,$(1),$(2),$(3),$(4),$(5),$(corner))))
endef

$(eval $(call handoff_sdc,base,$(FINAL_DIR),func,$(SDC_FILE),$(CLOCK_PERIOD)))
$(eval $(call handoff_sdc,base,$(FINAL_DIR),shift,constraints/shift.sdc,$(CLOCK_PERIOD)))
$(eval $(call handoff_sdc,eco,$(ECO_FINAL),func,$(SDC_FILE),$(CLOCK_PERIOD)))
$(eval $(call handoff_sdc,eco,$(ECO_FINAL),shift,constraints/shift.sdc,$(CLOCK_PERIOD)))

# The 900 MHz grade is built by make grade-900mhz in a folder of its own.
GRADE_900MHZ_DIR    = build/900mhz
GRADE_900MHZ_PERIOD = $(shell sed -n 's/^export CLOCK_PERIOD = //p' flow/settings_900mhz.mk)
$(eval $(call handoff_sdc,900mhz,$(GRADE_900MHZ_DIR)/final,func,$(SDC_FILE),$(GRADE_900MHZ_PERIOD)))
$(eval $(call handoff_sdc,900mhz,$(GRADE_900MHZ_DIR)/final,shift,constraints/shift.sdc,$(GRADE_900MHZ_PERIOD)))

$(eval $(call handoff_sdc,metal,$(METAL_DIR)/final,func,$(SDC_FILE),$(CLOCK_PERIOD)))
$(eval $(call handoff_sdc,metal,$(METAL_DIR)/final,shift,constraints/shift.sdc,$(CLOCK_PERIOD)))

# The compact derivative is built by make compact in a folder of its own.
COMPACT_DIR = build/compact
$(eval $(call handoff_sdc,compact,$(COMPACT_DIR)/final,func,$(SDC_FILE),$(CLOCK_PERIOD)))
$(eval $(call handoff_sdc,compact,$(COMPACT_DIR)/final,shift,constraints/shift.sdc,$(CLOCK_PERIOD)))

# HAND-OFF SETS
# A set is copied afresh from its revision's outputs at every call. Nothing
# here rebuilds the layout beyond the rules of the files it copies.
# $(1) revision, $(2) final folder, $(3) synthesized netlist, $(4) sign-off
# limits, $(5) variable naming the idle-power result, $(6) late-change files
define handoff_set
.PHONY: handoff-$(1)
handoff: handoff-$(1)

handoff-$(1): $(2)/$(TOP).gds $(2)/views/$(TOP).lef $(3) $(4) $(6)
	@test -f "$$($(5))" || { echo "handoff-$(1): FAIL, no idle-power result at '$$($(5))'; run make check-idle-power on this revision or set $(5)"; exit 1; }
	@grep -q '^\(PASS\|FAIL\) check-idle-power ' $$($(5)) || { echo "handoff-$(1): FAIL, $$($(5)) holds no check-idle-power result"; exit 1; }
	@[ $$($(5)) -nt $(2)/$(TOP).v ] || echo "handoff-$(1): note, $$($(5)) is older than $(2)/$(TOP).v"
	@set -e; set=$(HANDOFF_DIR)/$(1); start=$$$$(date +%s); \
	rm -rf $$$$set && mkdir -p $$$$set; \
	cp $(2)/$(TOP).gds $(2)/$(TOP).v $(2)/chains.txt $$$$set/; \
	cp $(3) $$$$set/$(TOP)_synth.v; \
	cp $(2)/views/$(TOP).lef $(2)/views/$(TOP)_slow.lib $(2)/views/$(TOP)_fast.lib \
		$(2)/views/$(TOP)_slow.spef $(2)/views/$(TOP)_fast.spef $$$$set/; \
	cp $$(filter $(HANDOFF_DIR)/work/$(1)/%.sdc,$$^) $(4) $$$$set/; \
	cp $$($(5)) $$$$set/idle_power.txt; \
	for file in $(6); do mkdir -p $$$$set/$$$$(dirname $$$$file); cp $$$$file $$$$set/$$$$file; done; \
	{ \
		echo "Owasco-BTB hand-off set, $(1) revision"; \
		echo "Copied at commit $$$$(git rev-parse --short HEAD)$$$$(git status --porcelain -- rtl constraints flow tools eco Makefile | grep -q . && echo ', with local changes')"; \
		echo; \
		printf '%-28s %s\n' File Contents; \
		printf '%-28s %s\n' ---------------------------- ---------------------------------------------; \
		printf '%-28s %s\n' \
			$(TOP).gds "routed block, kit cell layouts merged, fakeram cells empty" \
			$(TOP).lef "abstract: outline, pins, obstructions, supply pins" \
			$(TOP)_synth.v "synthesized netlist, before scan and layout" \
			$(TOP).v "final netlist of the layout, with the scan chains" \
			chains.txt "scan chain description: flop order and polarity" \
			$(TOP)_slow.lib "timing model, slow corner (SS 0.63 V 100 C)" \
			$(TOP)_fast.lib "timing model, fast corner (FF 0.77 V 0 C)" \
			$(TOP)_slow.spef "extracted parasitics, slow corner" \
			$(TOP)_fast.spef "extracted parasitics, fast corner" \
			$$(handoff_lines_$(1)) \
			$(notdir $(4)) "locked sign-off limits" \
			idle_power.txt "idle-power check result of this revision"; \
		for file in $(6); do \
			case $$$$file in *.patch) kind=patch;; *.rst) kind=note;; *.txt|*.log) kind=record;; *) kind=script;; esac; \
			printf '%-28s %s\n' $$$$file "late-change $$$$kind"; \
		done; \
		printf '%-28s %s\n' README.txt "this list" MANIFEST.sha256 "SHA-256 of every other file"; \
		echo; \
		echo "Each constraint file is standalone and holds one corner. Its port delays"; \
		echo "include the clock arrival of the built tree at that corner, which its"; \
		echo "header gives. Time each corner with its own file."; \
	} > $$$$set/README.txt; \
	(cd $$$$set && find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256); \
	echo "handoff-$(1): $$$$set, $$$$(wc -l < $$$$set/MANIFEST.sha256) files, $$$$(du -sh $$$$set | cut -f1), $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call handoff_set,base,$(FINAL_DIR),$(SYNTH_DIR)/$(TOP).v,signoff/$(TOP).limits.toml,IDLE_POWER_RESULT_BASE,))
$(eval $(call handoff_set,eco,$(ECO_FINAL),$(ECO_DIR)/synth/$(TOP).v,signoff/$(TOP).limits.toml,IDLE_POWER_RESULT_ECO,$(HANDOFF_ECO_FILES)))
$(eval $(call handoff_set,metal,$(METAL_DIR)/final,$(METAL_DIR)/synth/$(TOP).v,signoff/$(TOP).limits.toml,IDLE_POWER_RESULT_METAL,$(HANDOFF_METAL_FILES)))
$(eval $(call handoff_set,900mhz,$(GRADE_900MHZ_DIR)/final,$(GRADE_900MHZ_DIR)/synth/$(TOP).v,signoff/$(TOP)_900mhz.limits.toml,IDLE_POWER_RESULT_900MHZ,))
$(eval $(call handoff_set,compact,$(COMPACT_DIR)/final,$(COMPACT_DIR)/synth/$(TOP).v,signoff/$(TOP)_compact.limits.toml,IDLE_POWER_RESULT_COMPACT,))
