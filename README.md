# Owasco-BTB

Owasco-BTB is the footprint-carrying unconditional branch target buffer of one server core's front end. It accepts one
46-bit fetch-block address per cycle and returns hit, type, offset and a 46-bit target four cycles later. It also
prefetches the instruction lines that were fetched after each call, jump and return the last time it ran. It holds a
4-way U-BTB of 1,024 entries with a 12-bit call and a 12-bit return footprint each, a direct-mapped C-BTB refilled
from L1-I predecode, a return buffer, an 8-entry return stack, a footprint recorder, an expander with a 48-entry region
filter, and an update queue fed by the back end. It is one flat block (`owasco_btb`) on one clock with eleven SRAM
macros, built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, in a 900 MHz speed grade of the same outline and pins,
and in a compact derivative in 22% less area. The base carries spare cells, so that its two late changes are built
both as patches of the frozen netlist and as a change of its metal layers alone.

<img src="runs/owasco_btb_layout.png" alt="Layout of the base" width="49%"> <img src="runs/owasco_btb_compact_layout.png" alt="Layout of the compact derivative" width="43%">

The base (left, 194.40 x 129.60 um) and the compact derivative (right, 171.72 x 114.48 um, drawn to the same scale)
show standard-cell placement density in 4 um bins, the eleven SRAM macros by instance name, the
pins grouped by edge and the clock spine, whose clock gates are labelled in yellow (the four unit gates stand together
at the root, at the south edge) and whose routed nets from the root buffer to the gated roots are drawn in cyan. The
base's 57 spare groups are marked in magenta.

## Release 1.6

Five designs are delivered. The **base**, the **ECO revision** and the **metal-only revision** at 800 MHz and the
**900 MHz grade** share the outline, 194.40 x 129.60 um, and the pins. The **compact derivative** is the base's RTL
and synthesized netlist laid out anew at 800 MHz in 171.72 x 114.48 um (`runs/compact.rst`). A clean clone at
commit bf3a469 ran `make signoff SIGNOFF_ARGS=--record` once, uninterrupted, in 99 minutes, and gave
**SIGNOFF PASS** for `owasco_btb-base`, `owasco_btb-eco`, `owasco_btb-metal`, `owasco_btb-900mhz` and
`owasco_btb-compact`, the project's own checks passing on each (9 of 9, 9 of 9, 12 of 12, 9 of 9 and 8 of 8), the equivalence proofs of
the ECO and metal-only revisions against the patched RTL, each late change built and proven alone (the write slot
also as a metal-only change), and all five hand-off sets (record in `runs/release_1_6.rst`, figures in
`runs/signoff.csv`). The synthesized netlists are release 1.4's by checksum, and the grade and the compact derivative
have release 1.5's GDS by checksum.

- **Spare cells.** The base carries 57 groups of 16 spare cells (912 cells, 2.0% of its 46,251 placed cells), 48 on
  an even 8 x 6 grid over the core, 8 beside the cones that the late changes reach and one where a macro left a gap.
  No row site is farther than 16.6 um from a group. Spares are placed after the timing-driven global placement, the
  gates and ties kept from repair at once and the flops after the tree, whose sinks they are. The chains are stitched
  again with the spare flops, 901 or 902 flops each (`runs/spare_cells.rst`).
- **Metal-only revision.** `owasco_btb-metal` is the ECO revision's function as a change of the base's wiring alone:
  32 spares take the patches' 8 registers and 24 gates, 65 nets are drawn again with every other net held as the
  base drew it, and 0 cells are added, moved, resized or removed. Every layer below M1 is the base's; M2 to M7 and V1
  to V6 change. The base's layers below M1 and its placement are recorded in `eco/base_digest.txt`, and the metal
  stage fails on any other base (`runs/metal_revision.rst`).
- **Idle power.** Release 1.5's rise in the base's idle share, 9.1% to 10.2%, came from the free tree, three levels
  deeper on that placement (+53.9 of the 78.7 uW, `runs/idle_power_split.rst`). The spare-bearing base draws
  0.783 mW in idle (9.5%), with the free tree at 307.9 uW.
- **Clock tree.** With the spares the tree builder hangs the footprint gate on the root net, and the base now takes the
  compact derivative's free-tree chain and leaf sizing: its tree spreads 12.5 ps without the port registers.
- **ECO revision.** The release 1.4 patches apply unchanged to the new base: 32 cells added, none moved, 1 resized and 4 removed
  (`runs/eco_patch.rst`).

Later commits touch only README, runs/, doc/, signoff/pending (now removed) and the DRC draw and stand-in scripts
(`scripts/drc_draws.mk`, `scripts/drc_undrawn.py`, `scripts/drc_touched.py`, which neither the build nor `make
signoff` uses). Release 1.5 (e916d86, `runs/release_1_5.rst`), 1.4 (68d4976), 1.3 (0f3fa95), 1.2 (b2e79f2) and 1.1
(3baa03b) are recorded too and build from their commits. RTL is frozen at cdb844e (`runs/rtl_freeze.rst`). SRAM
figures rest on the typical-only fakeram views and are estimates.

## Targets and results

The grade's limits are the base's except where its column gives its own, and the compact derivative's are the base's
with its own outline as the die-area goal. Every figure is release 1.6's, from the run at bf3a469, except the tree's
spread (the flow's own route-stage figure of the same layouts), the hold-cell counts (`make hold-cells` on them) and
the DRC draws (`make drc-coverage` on the same layouts by checksum).
The grade and the compact derivative have release 1.5's GDS, and the run gave them release 1.5's figures again.

| target | limit | base | ECO revision | metal-only revision | 900 MHz grade | compact derivative |
|---|---|---|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | >= 0 at 1,250 ps (grade 1,111 ps) | +113.3 ps | +63.4 ps | +35.1 ps | +63.1 ps | +104.4 ps |
| clk hold slack, FF (worst of SS, TT, FF), 10 ps uncertainty | >= 0 | +5.9 ps | +5.3 ps | +5.8 ps | +6.1 ps | +3.3 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.56 ns, hold +5.9 ps | setup +6.56 ns, hold +5.3 ps | setup +6.56 ns, hold +5.8 ps | setup +6.61 ns, hold +6.1 ps | setup +6.57 ns, hold +3.3 ps |
| port budgets, west 36/40%, north 40/44%, east and others 52/48% of the period | as the SDC | 450/500, 500/550, 650/600 ps; sdc and constrained pass | as the base | as the base | 400/445, 445/489, 578/534 ps; sdc and constrained pass | as the base |
| port-register clock skew (port registers ahead of the mean on purpose) | 5% of the period | 47.8 ps | 47.8 ps | 47.7 ps | 45.8 ps | 56.5 ps |
| register clock skew without the port registers (the tree's own target; flow's routed spread at SS) | 25 ps | 12.5 ps | 12.6 ps | 12.5 ps | 16.5 ps | 17.4 ps |
| hold cells | at most half of release 1.4's (1,300 / 1,300 / 1,300 / 1,378 / 1,362) | 681 | 681 | 681 (the base's cells) | 674 | 782 |
| unit clock gates at the root | on the root buffer's net, within 5.0 um | 0.64 to 2.26 um | as the base | as the base | 1.13 to 2.75 um | 0.53 to 1.07 um |
| starting utilization | 46% | 45.9% at the floorplan, 51.0% routed | 51.0% routed | 51.0% routed | 45.9% at the floorplan, 50.7% routed | 59.0% at the floorplan (its own 60%), 65.2% routed (band 57 to 70%) |
| outline, pins | 3:2, frozen at RTL freeze; the grade in the base's place | 194.40 x 129.60 um (25,194 um2) | unchanged | unchanged | unchanged, 788 of 788 signal pins as the base's | 171.72 x 114.48 um (19,658.5 um2, the locked goal), its own pin map on the base's edges |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes | routing check passes | routing check passes; only M2 to M7 and V1 to V6 differ from the base | routing check passes | routing check passes |
| SLVT share | <= 25% of cells | 4.6% | 4.6% | 4.6% | 2.9% | 0.7% |
| idle standard-cell power at the design's clock | <= 15% of full load | 9.5% (0.783 of 8.232 mW, typical corner) | 9.4% (0.788 of 8.360 mW) | 9.4% (0.784 of 8.353 mW) | 9.6% (0.877 of 9.158 mW at 900 MHz) | 9.1% (0.738 of 8.072 mW) |
| flops behind clock gates | >= 90% | 95.2% | 95.1% | 95.2% | 95.2% | 95.2% |
| static IR drop per rail, fed at the M9 pins; macros at 3 and 2 mW (grade 3.375 and 2.25 mW) | <= 2.5% (aim 2.0%) | 1.45% (VSS), 1.06% (VDD) | 1.45% (VSS), 1.06% (VDD) | 1.45% (VSS), 1.06% (VDD) | 1.63% (VSS), 1.19% (VDD) | 1.46% (VSS), 1.21% (VDD) |
| prediction latency / first prefetch after its prediction | <= 4 / <= 4 cycles | 4 / 2 | 4 / 2 | 4 / 2 | 4 / 2 | 4 / 2 |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 (0.952 under retire pressure) | 0.998 | 1.00 | 1.00 |
| cells placed, 11 SRAMs | about 48,000 (an estimate) | 46,251 with 912 spares (40,226 synthesized) | 46,279 | 46,251 | 45,812 (40,401 synthesized) | 45,945 (the base's synthesis) |
| spare cells | 1 to 2% of placed cells, every row site within about 15 um of a group | 57 groups, 912 cells (2.0%), farthest site 16.6 um | as the base | 32 used, from 11 groups | none | none |
| cells added, moved, resized or removed by the late changes | <= 1% added or moved; metal-only 0 | | 32 added, 0 moved (0.07%; 1 resized, 4 removed, no tie cell) | 0 of each, 66 nets rerouted | | |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement, clock tree, the grid's M8, M9, V7 and V8) | frozen check passes (base layers, pins, pin order, outline, clock tree, the grid's M8, M9, V7 and V8, no exception) | | |
| DRC / LVS | clean; at most 2% of the signal wire in windows no draw reached | 0 on its release draw and on all 32 listed draws (1.76% never drawn) / pass | 0 on its release draw and on all 32 listed draws (1.76% never drawn) / pass | 0 on its release draw and on all 38 listed draws (1.43% never drawn) / pass | 0 on its release draw and on all 32 listed draws (1.89% never drawn) / pass | 0 on its release draw and on all 36 listed draws (1.16% never drawn) / pass |
| coverage, mutants | 90%, 85% and 70% | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 30/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 |
| total power (workload, typical corner) | none | 59.53 mW (50.70 mW in the SRAMs) | 59.60 mW (50.67 mW in the SRAMs) | 59.59 mW (50.67 mW in the SRAMs) | 66.67 mW (56.84 mW in the SRAMs) | 59.39 mW (50.70 mW in the SRAMs) |

The port registers sit ahead of the mean on purpose (`doc/plan.rst`, section Port registers ahead of the mean), so
sign-off's own clock skew figure, 56.3 ps in the base, counts that offset; the tree's row reads the other registers.
The metal-only revision's setup is its prefetch address registers', which take the stale-expansion check through the
oldest-first pick on unsized spares (the ECO revision sizes its cells there); its other changed endpoints are beside
the ECO revision's in `runs/metal_revision.rst`.

DRC runs the flow's deck on a draw of windows of 10 um (52 of the base's 260, 44 of the compact's 216) per run, and
`make drc-coverage` runs further draws, each with its own seed, and counts the share of each design's signal wire in
windows that no draw reached, against a bar of 2% (`runs/drc_coverage.rst`). Every design's release draw found no
violation. The grade's and the compact derivative's layouts are release 1.5's: the grade's 32 draws leave 1.89% of its
wire never drawn, and the compact derivative's 36 draws leave 1.16%. Its last nine seeds, picked from 72 screens for
the windows over its macro rows, which the draws reach seldom, bring it under the bar, and its pending `tool:` row is
removed; the 22 windows that no draw reaches passed the flow's deck in the stand-in. On the release 1.6 layouts
(checked by their GDS and DEF checksums) the base's and the ECO revision's 32 listed draws each passed with 0
violations and leave 1.76% of their wire never drawn, and the metal-only revision's 38 leave 1.43%, all under the bar.
Every one of the 39 windows that the metal-only revision's touched nets and used spares cross was checked, 38 by
listed draws and 1/6, which no screened seed draws, by the flow's deck in the stand-in (`make drc-touched-metal`,
`runs/drc_coverage.rst`, sections Base and ECO revision and Metal revision).

## Status

Closed: the RTL with its reference model and testbench, all five designs from synthesis to GDS with scan, clock
tree and power grid, the base's spare cells with their placement check, the late changes as patches of the frozen
netlist and as a metal-only change onto the spares, each buildable alone, the 900 MHz grade and the compact
derivative from their own settings on the base's scripts, the five whole sign-offs of release 1.6 at bf3a469 in one
run, the project's own checks on each (scan shift through all 8 chains, reset from an unknown state, utilization, Vt
mix, clock gating, the unit gates on the root buffer, idle power, latencies, the spares at their recorded masters and
places, on the metal-only revision its layer, net and base-digest comparisons, and on the grade its pins against the
base's), the floorplan and scan check of each placement, the hand-off sets of all five (`make handoff`), and the DRC
draws of the five layouts, with at most 2% of the signal wire never drawn on each.

Open:
- The grade and the compact derivative take no spare cells in this release and keep release 1.5's layouts.
- The metal-only revision keeps 35.1 ps of setup at the prefetch address registers, against the ECO revision's
  64.2 ps with sizing: the stale-expansion check gates every load of the queue's valid bits, so it enters the
  oldest-first pick that the RTL keeps it out of, in both revisions.
- Port inputs still take 522 hold cells in the base, most of them one small buffer per fill input. Sign-off hold is
  +3.3 to +6.1 ps.
- The ECO revision's exception list names an inverter pair (`rebuffer772`, `rebuffer773`) that the base's repair left
  without loads and that the stage's sweep of idle repair buffers removes; the list's reason counts it with the cells
  that the patches remove.
- DRC is judged on draws of windows, as the command samples it; the windows never drawn were not checked. The
  fakeram macros are black boxes in DRC and LVS, and every figure through them is an estimate.
- Known limits of the bench: the 4-cycle `be_ready` bound of the write slot is checked by directed cases only, the
  random runs reach the write-back drop at 5 only by chance, the simulator and sign-off's Verilator draw different
  random traffic from one seed, and the return-stack mutant is caught through stack cancels alone (`eco/BENCH.rst`).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural SRAM models |
| `eco/` | the late changes: RTL and bench patches of the write slot and of stale expansions, with their notes |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC of the functional (`func`) and scan-shift (`shift`) modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and hand-off stages |
| `tools/` | the tool layer: synthesis script, tool make include, wrappers and versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration and locked limits (no row is pending) |
| `scripts/`, `tests/` | the project's own checks, their benches and their good and bad inputs |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table, run records, layout pictures and sign-off excerpts |

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run through the tool layer in `tools/`, whose README names each tool, its
version and the steps it runs. OpenROAD draws the pictures and KLayout streams the GDS. Everything else is GNU make,
bash, Python 3 and Tcl. Nothing is fetched at build time.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with mutants and coverage, the bench of the ECO revision and of each change alone, the flow through global placement with the spare cells, equivalence of the placed netlist, the early sign-off on the placed DEF, the net-function aid's known answers, the floorplan and scan check, the spare check and the chain balance with their bad inputs, the metal-only change's layer, digest and net checks on their good and bad inputs, then the compact derivative's placement, early sign-off and floorplan check; it ends with `N passed, N failed` |
| `make place` | the base from synthesis through scan and placement |
| `make final` | the base through clock tree, routing, fill and GDS (`make flow` adds views and pictures) |
| `make views` | hand-off views (LEF, Liberty, SPEF, SDC, netlist, GDS) |
| `make checks` | the project's own checks: scan shift through every chain, reset from an unknown state, utilization, Vt mix, clock gating, the unit clock gates on the root buffer's net within 5 um of it, idle power, latencies, and every spare cell at its recorded master and place with every row site within 17 um of a group (`make check-spares`) |
| `make eco` | the ECO revision: the patches applied to a copy, synthesis, the change brought into the frozen base (`make base-freeze`), routing, GDS and views |
| `make checks-eco`, `make equiv-eco` | the project's own checks and the equivalence proof on the ECO revision |
| `make metal` | the metal-only revision in `build/eco/metal`: the base digest verified against the frozen base, both patches mapped onto spare cells, the touched nets drawn again with every other net held, GDS and views |
| `make checks-metal`, `make equiv-eco ECO_VARIANT=metal` | the project's own checks on the metal-only revision with its layer comparison against the base (`make check-layers`), its net-by-net comparison (`make check-nets`) and the base digest (`make check-base-digest`), and its equivalence proof |
| `make metal-write-slot` | the write slot alone as a metal-only change, built and proven |
| `make base-digest` | writes `eco/base_digest.txt` from the frozen base, once for the base whose layers are released |
| `make grade-900mhz` | the 900 MHz grade in `build/900mhz`, after the base whose pins it copies: synthesis at 1,111 ps, layout with `flow/settings_900mhz.mk`, GDS, views and pictures |
| `make compact`, `make checks-compact` | the compact derivative in `build/compact` from `flow/settings_compact.mk` on the base's synthesis, and the project's own checks on it |
| `make regions`, `make congestion`, `make place-picture` | a placement's density by region of its macro plan, its global-route congestion map and its picture (with `GRADE=compact` for the derivative) |
| `make checks-900mhz` | the project's own checks on the grade at its period, and its pins against the base's |
| `make unit-gates`, `make unit-gates-eco` | each unit clock gate's distance from the root buffer, clock driver, enable slack and clock arrival against the registers behind it, on the routed layout (`GRADE=` picks the grade or the derivative) |
| `make check-idle-split` | after `make check-idle-power`, on its activity: the idle and workload power of the clock trunk up to the unit and port gates, the free tree, the gates, each gate's branch and the rest of the block, with the routed clock wire of each part (for another design, `make checks-eco CHECKS="check-idle-power check-idle-split"`, and so for the grade and the derivative) |
| `make report-paths PATHS_PERIOD=1111` | the worst path to each endpoint of a built layout at another period (`scripts/path_causes.py` groups them by cause) |
| `make refill-pocket` | the gap between the two C-BTB macros against the rest of the die on a built layout: density in the layout picture's 4 um bins, hold buffers per area, detour of the nets with a pin there and the fill predecode sum paths (`POCKET_STAGE=place` for a placement, `GRADE=compact` for the derivative) |
| `make hold-cells` | every hold cell of a built layout charged to the worst hold path through it at the fast corner: port inputs by interface, SRAM inputs by macro, register to register, scan shift, with clock arrivals, hold requirement, own delay, padding and slack (`GRADE=` or `HOLD_CELLS_FROM=` for another design) |
| `make hold-correlation` | hold slack of every endpoint near the worst on the flow's extracted wires against a sign-off run's parasitics (`CORRELATION_SIGNOFF=` its `--out` folder) |
| `make check-net-functions`, `make net-functions` | the search aid for late changes (`scripts/net_functions.py`) on its known answers for the write slot, and on a search of one's own (`NET_FUNCTIONS_ARGS`) |
| `make handoff` | the hand-off sets of all five designs under `build/handoff` (GDS, netlists, standalone SDC per mode and corner, LEF, Liberty, SPEF, limits, scan chains, ECO scripts and patches, idle power, checksums; the metal-only revision's also its mapping and edit scripts, the base digest and its layer and net comparisons) |
| `make drc-undrawn-compact` | the flow's DRC deck on each window of the derivative that no draw reached (`make drc-undrawn-metal DRC_UNDRAWN_WINDOWS="C/R ..."` on touched windows of the metal-only revision that no draw reaches) |
| `make drc-touched-metal` | after the metal-only revision's draws: every window that its touched nets and used spares cross, with the draws that checked it; fails on one that none did |
| `make drc-coverage -j 5` | after the builds: every listed DRC draw of the five designs (one sign-off run each, three threads, about 10 minutes), and the share of each layout in windows never drawn; fails above 2% of the signal wire |
| `make signoff` | rebuilds the five designs from a clean checkout and runs the whole sign-off, the project's own checks and the hand-off on each |
