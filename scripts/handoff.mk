$(if $(ECO_FINAL),,$(error scripts/handoff.mk needs ECO_FINAL: include it after the LATE CHANGES section of the Makefile))

.PHONY: handoff handoff-base handoff-eco

HANDOFF_DIR    = build/handoff
HANDOFF_LIMITS = signoff/$(TOP).limits.toml

# The idle-power check writes its result line to the same file for either
# revision, so each set names its own result.
IDLE_POWER_RESULT_BASE ?= $(CHECKS_DIR)/check-idle-power.log
IDLE_POWER_RESULT_ECO  ?= $(CHECKS_DIR)/check-idle-power.log

HANDOFF_ECO_FILES = flow/eco.tcl flow/eco_target.tcl tools/eco_update.tcl \
	$(wildcard eco/*.patch eco/*.rst)

handoff: handoff-base handoff-eco

# STANDALONE CONSTRAINTS
# The constraints are written on the final database, then read back in a
# fresh session, and kept only when both time the slow corner alike.
# $(1) revision, $(2) final folder, $(3) mode, $(4) project constraints
define handoff_sdc
$(HANDOFF_DIR)/work/$(1)/$(3).sdc: $(2)/$(TOP).odb $(2)/views/$(TOP).lef $(4) \
		flow/handoff_sdc.tcl flow/read_corners.tcl
	@rm -f $$@
	$$(call run_stage,$(3)_sdc,HANDOFF_STEP=write HANDOFF_MODE=$(3) HANDOFF_SOURCE_SDC=$(4) HANDOFF_SDC=$$(@D)/$(3).new.sdc \
		HANDOFF_RECORD=$$(@D)/$(3).slack FINAL_DB=$(2)/$(TOP).odb SPEF_DIR=$(2)/views $$(PNR) flow/handoff_sdc.tcl)
	$$(call run_stage,$(3)_sdc_check,HANDOFF_STEP=check HANDOFF_MODE=$(3) HANDOFF_SDC=$$(@D)/$(3).new.sdc \
		HANDOFF_RECORD=$$(@D)/$(3).slack FINAL_DB=$(2)/$(TOP).odb SPEF_DIR=$(2)/views $$(PNR) flow/handoff_sdc.tcl)
	@sed -n '/^check /,/^handoff_sdc: PASS/p' $$(@D)/$(3)_sdc_check.log
	@mv $$(@D)/$(3).new.sdc $$@
endef

$(eval $(call handoff_sdc,base,$(FINAL_DIR),func,$(SDC_FILE)))
$(eval $(call handoff_sdc,base,$(FINAL_DIR),shift,constraints/shift.sdc))
$(eval $(call handoff_sdc,eco,$(ECO_FINAL),func,$(SDC_FILE)))
$(eval $(call handoff_sdc,eco,$(ECO_FINAL),shift,constraints/shift.sdc))

# HAND-OFF SETS
# A set is copied afresh from its revision's outputs at every call. Nothing
# here rebuilds the layout beyond the rules of the files it copies.
# $(1) revision, $(2) final folder, $(3) synthesized netlist, $(4) variable
# naming the idle-power result, $(5) late-change files
define handoff_set
handoff-$(1): $(2)/$(TOP).gds $(2)/views/$(TOP).lef $(3) $(HANDOFF_LIMITS) \
		$(HANDOFF_DIR)/work/$(1)/func.sdc $(HANDOFF_DIR)/work/$(1)/shift.sdc $(5)
	@test -f "$$($(4))" || { echo "handoff-$(1): FAIL, no idle-power result at '$$($(4))'; run make check-idle-power on this revision or set $(4)"; exit 1; }
	@grep -q '^\(PASS\|FAIL\) check-idle-power ' $$($(4)) || { echo "handoff-$(1): FAIL, $$($(4)) holds no check-idle-power result"; exit 1; }
	@[ $$($(4)) -nt $(2)/$(TOP).v ] || echo "handoff-$(1): note, $$($(4)) is older than $(2)/$(TOP).v"
	@set -e; set=$(HANDOFF_DIR)/$(1); start=$$$$(date +%s); \
	rm -rf $$$$set && mkdir -p $$$$set; \
	cp $(2)/$(TOP).gds $(2)/$(TOP).v $(2)/chains.txt $$$$set/; \
	cp $(3) $$$$set/$(TOP)_synth.v; \
	cp $(2)/views/$(TOP).lef $(2)/views/$(TOP)_slow.lib $(2)/views/$(TOP)_fast.lib \
		$(2)/views/$(TOP)_slow.spef $(2)/views/$(TOP)_fast.spef $$$$set/; \
	cp $(HANDOFF_DIR)/work/$(1)/func.sdc $(HANDOFF_DIR)/work/$(1)/shift.sdc $(HANDOFF_LIMITS) $$$$set/; \
	cp $$($(4)) $$$$set/idle_power.txt; \
	for file in $(5); do mkdir -p $$$$set/$$$$(dirname $$$$file); cp $$$$file $$$$set/$$$$file; done; \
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
			func.sdc "functional constraints (clk), standalone" \
			shift.sdc "scan shift constraints (scan_clk), standalone" \
			$(notdir $(HANDOFF_LIMITS)) "locked sign-off limits" \
			idle_power.txt "idle-power check result of this revision"; \
		for file in $(5); do \
			case $$$$file in *.patch) kind=patch;; *.rst) kind=note;; *) kind=script;; esac; \
			printf '%-28s %s\n' $$$$file "late-change $$$$kind"; \
		done; \
		printf '%-28s %s\n' README.txt "this list" MANIFEST.sha256 "SHA-256 of every other file"; \
		echo; \
		echo "The port delays in func.sdc and shift.sdc include the clock latency of the"; \
		echo "built tree at the slow corner. Their header gives the latency at each corner."; \
	} > $$$$set/README.txt; \
	(cd $$$$set && find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256); \
	echo "handoff-$(1): $$$$set, $$$$(wc -l < $$$$set/MANIFEST.sha256) files, $$$$(du -sh $$$$set | cut -f1), $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call handoff_set,base,$(FINAL_DIR),$(SYNTH_DIR)/$(TOP).v,IDLE_POWER_RESULT_BASE,))
$(eval $(call handoff_set,eco,$(ECO_FINAL),$(ECO_DIR)/synth/$(TOP).v,IDLE_POWER_RESULT_ECO,$(HANDOFF_ECO_FILES)))
