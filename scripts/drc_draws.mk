# DRC DRAWS
# The sign-off DRC runs the deck on a draw of 52 of the die's 260 windows, and
# --seed draws others. These targets run each design's draws, every one with
# an output folder of its own, and then count with scripts/drc_coverage.py the
# share of the design's signal wire and standard cells in the windows that no
# draw reached. A design fails when that share of its wire is above
# DRC_NEVER_DRAWN_MAX percent. Run them after `make signoff` (or after the
# builds), several draws side by side: `make drc-coverage -j 4` runs four draws
# of DRC_THREADS threads each.
#
# "default" is the draw of a run without --seed, as in the whole sign-off.
# The base took seeds 1 to 14 in order, then seeds picked from screened draws
# (scripts/drc_screen.sh, scripts/drc_pick_seeds.py) in the order picked. The
# ECO revision takes the base's seeds, which draw the same windows on its
# release 1.6 layout. The grade's seeds were all picked from its own
# screened draws (runs/drc_coverage.rst, section Seeds). The last three seeds of the base
# and the last seven of the grade were picked from screens of their release
# 1.5 layouts. The compact derivative's last nine seeds were picked from 72
# screens of its layout for the windows over its macro rows, which the draws
# reach only rarely.

DRC_DRAW_DIR        = build/signoff/draws
DRC_THREADS        ?= 3
DRC_NEVER_DRAWN_MAX = 2

DRC_SEEDS_BASE   = default 1 2 3 4 5 6 7 8 9 10 11 12 13 14 36 15 45 20 67 34 44 28 60 35 49 24 18 27 90 91 83
DRC_SEEDS_ECO    = $(DRC_SEEDS_BASE)
# The metal-only revision takes the base's seeds, 16 and 26, screened on its
# layout, for the touched windows that they alone draw (0/9, 8/5), and then
# seeds picked from the same screens for the wire that no draw reached.
DRC_SEEDS_METAL  = $(DRC_SEEDS_BASE) 16 26 64 25 55 68
DRC_SEEDS_COMPACT = default 49 14 33 45 48 58 7 8 59 44 10 28 4 26 35 57 20 41 42 16 36 37 13 47 1 5 259 211 221 230 244 229 218 238 223
DRC_SEEDS_900MHZ = default 21 18 33 45 54 3 13 12 20 35 44 36 27 58 16 25 24 9 15 19 17 5 56 52 75 67 76 72 64 79 62

DRC_CONFIG_BASE   = signoff/$(TOP).toml
DRC_CONFIG_ECO    = signoff/$(TOP)_eco.toml
DRC_CONFIG_METAL  = signoff/$(TOP)_metal.toml
DRC_CONFIG_900MHZ = signoff/$(TOP)_900mhz.toml
DRC_CONFIG_COMPACT = signoff/$(TOP)_compact.toml
DRC_LAYOUT_BASE   = build/flow/final/$(TOP)
DRC_LAYOUT_ECO    = build/eco/eco/final/$(TOP)
DRC_LAYOUT_METAL  = build/eco/metal/final/$(TOP)
DRC_LAYOUT_900MHZ = build/900mhz/final/$(TOP)
DRC_LAYOUT_COMPACT = build/compact/final/$(TOP)

# The compact derivative's draws seldom reach the windows over its macro
# rows, which held more than 2% of its wire after its first 27 draws. The
# flow's deck runs on the windows that no draw reached by itself (make
# drc-undrawn-compact), neighbouring windows in one clip. A layout given by
# DRC_UNDRAWN_GDS_COMPACT stands in for the built one, to see the check fail.
# DRC_UNDRAWN_GROUP runs some groups of windows alone, and
# DRC_UNDRAWN_MAX_CLIP (um2) groups them into smaller clips.
# DRC_UNDRAWN_JUDGE_ONLY=1 runs no deck and judges the reports that an
# earlier run left in its folder, for a run that was stopped.
DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_UNDRAWN_DIR  ?= $(DRC_DRAW_DIR)/undrawn
DRC_UNDRAWN_JOBS ?= 2
DRC_UNDRAWN_GROUP ?=
DRC_UNDRAWN_MAX_CLIP ?=
DRC_UNDRAWN_JUDGE_ONLY ?=
DRC_UNDRAWN_WINDOWS ?=
DRC_UNDRAWN_GDS_BASE    = $(DRC_LAYOUT_BASE).gds
DRC_UNDRAWN_GDS_ECO     = $(DRC_LAYOUT_ECO).gds
DRC_UNDRAWN_GDS_METAL   = $(DRC_LAYOUT_METAL).gds
DRC_UNDRAWN_GDS_900MHZ  = $(DRC_LAYOUT_900MHZ).gds
DRC_UNDRAWN_GDS_COMPACT ?= $(DRC_LAYOUT_COMPACT).gds

.PHONY: drc-coverage drc-coverage-base drc-coverage-eco drc-coverage-metal drc-coverage-900mhz drc-coverage-compact \
	drc-touched-metal

drc-coverage: drc-coverage-base drc-coverage-eco drc-coverage-metal drc-coverage-900mhz drc-coverage-compact

# One design: $(1) its name in lower case, $(2) in upper case.
# A draw reruns only when the content of the design's GDS or DEF changes. Its
# stamp is written only when the sign-off run passed, and the count reads the
# run's report again.
define drc_design
$(DRC_DRAW_DIR)/$(1).sha: FORCE
	@test -f $(DRC_LAYOUT_$(2)).gds -a -f $(DRC_LAYOUT_$(2)).def || \
		{ echo "drc-coverage-$(1): FAIL, no $(DRC_LAYOUT_$(2)).gds or .def (build the design first)"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $(DRC_LAYOUT_$(2)).gds $(DRC_LAYOUT_$(2)).def $(DRC_CONFIG_$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(DRC_DRAW_DIR)/$(1)_%/passed: $(DRC_DRAW_DIR)/$(1).sha
	@rm -f $$@
	@start=$$$$(date +%s); \
	if ! signoff run $(DRC_CONFIG_$(2)) --only drc $$(if $$(filter default,$$*),,--seed $$*) \
		--out $$(@D) -j $(DRC_THREADS) > $(DRC_DRAW_DIR)/$(1)_$$*.log 2>&1; then \
		tail -20 $(DRC_DRAW_DIR)/$(1)_$$*.log; echo "drc $(1) $$*: FAIL"; exit 1; fi; \
	echo "drc $(1) $$*: $$$$(grep -m1 '^PASS  drc' $(DRC_DRAW_DIR)/$(1)_$$*.log), $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@

# The deck of the flow on each window that no draw reached.
drc-undrawn-$(1): $(foreach seed,$(DRC_SEEDS_$(2)),$(DRC_DRAW_DIR)/$(1)_$(seed)/passed)
	python3 scripts/drc_undrawn.py $(DRC_LAYOUT_$(2)).def $(DRC_UNDRAWN_GDS_$(2)) \
		$(foreach seed,$(DRC_SEEDS_$(2)),$(DRC_DRAW_DIR)/$(1)_$(seed)) --deck $(DRC_DECK) \
		--out $(DRC_UNDRAWN_DIR)_$(1) --jobs $(DRC_UNDRAWN_JOBS) \
		$(if $(DRC_UNDRAWN_MAX_CLIP),--max-clip $(DRC_UNDRAWN_MAX_CLIP)) $(if $(DRC_UNDRAWN_JUDGE_ONLY),--judge-only) \
		$(foreach group,$(DRC_UNDRAWN_GROUP),--group $(group)) $(foreach window,$(DRC_UNDRAWN_WINDOWS),--window $(window)) \
		| tee $(DRC_UNDRAWN_DIR)_$(1).txt; \
		exit $$$${PIPESTATUS[0]}

drc-coverage-$(1): $(foreach seed,$(DRC_SEEDS_$(2)),$(DRC_DRAW_DIR)/$(1)_$(seed)/passed)
	python3 scripts/drc_coverage.py $(DRC_LAYOUT_$(2)).def $(foreach seed,$(DRC_SEEDS_$(2)),$(DRC_DRAW_DIR)/$(1)_$(seed)) \
		--max-never-wire $(DRC_NEVER_DRAWN_MAX) | tee $(DRC_DRAW_DIR)/coverage_$(1).txt; exit $$$${PIPESTATUS[0]}
endef

$(eval $(call drc_design,base,BASE))
$(eval $(call drc_design,eco,ECO))
$(eval $(call drc_design,metal,METAL))
$(eval $(call drc_design,900mhz,900MHZ))
$(eval $(call drc_design,compact,COMPACT))

# TOUCHED WINDOWS
# Every window that the metal-only change's drawn nets or used spares cross
# must be drawn by one of its listed draws (scripts/drc_touched.py). Touched
# windows that no screened seed draws run through the flow's deck as the
# compact derivative's do (make drc-undrawn-metal DRC_UNDRAWN_WINDOWS="...").
drc-touched-metal: $(foreach seed,$(DRC_SEEDS_METAL),$(DRC_DRAW_DIR)/metal_$(seed)/passed)
	python3 scripts/drc_touched.py $(DRC_LAYOUT_METAL).def build/eco/metal/final/drawn_nets.txt \
		build/eco/metal/final/reports/spares_used.txt $(foreach seed,$(DRC_SEEDS_METAL),$(DRC_DRAW_DIR)/metal_$(seed)) \
		$(if $(wildcard $(DRC_UNDRAWN_DIR)_metal.txt),--stand-in $(DRC_UNDRAWN_DIR)_metal.txt) \
		| tee $(DRC_DRAW_DIR)/touched_metal.txt; exit $${PIPESTATUS[0]}

