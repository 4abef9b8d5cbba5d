# Owasco-BTB

Owasco-BTB is the footprint-carrying unconditional branch target buffer of one server core's front end. It accepts one
46-bit fetch-block address per cycle and returns hit, type, offset and a 46-bit target four cycles later. It also
prefetches the instruction lines that were fetched after each call, jump and return the last time it ran. It holds a
4-way U-BTB of 1,024 entries with a 12-bit call and a 12-bit return footprint each, a direct-mapped C-BTB refilled
from L1-I predecode, a return buffer, an 8-entry return stack, a footprint recorder, an expander with a 48-entry region
filter, and an update queue fed by the back end. It is one flat block (`owasco_btb`) on one clock with eleven SRAM
macros, built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, in a 900 MHz speed grade of the same outline and pins,
and in a compact derivative in 22% less area.

<img src="runs/owasco_btb_layout.png" alt="Layout of the base" width="49%"> <img src="runs/owasco_btb_compact_layout.png" alt="Layout of the compact derivative" width="43%">

The base (left, 194.40 x 129.60 um) and the compact derivative (right, 171.72 x 114.48 um, drawn to the same scale)
show standard-cell placement density in 4 um bins, the eleven SRAM macros by instance name, the
pins grouped by edge and the clock spine, whose clock gates are labelled in yellow and whose routed nets from the root
buffer to the gated roots are drawn in cyan.

## Release 1.2

Four designs are delivered. The **base** and the **ECO revision** at 800 MHz and the **900 MHz grade** share the
outline, 194.40 x 129.60 um, and the pins. The **compact derivative** is the base's RTL and synthesized netlist laid
out anew at 800 MHz in 171.72 x 114.48 um, with two rows of macros, its own pin map and a denser M8
(`runs/compact.rst`, the specification's section Compact derivative). A clean clone at commit b2e79f2 ran
`make signoff SIGNOFF_ARGS=--record` and gave **SIGNOFF PASS** for `owasco_btb-base`, `owasco_btb-eco`,
`owasco_btb-900mhz` and `owasco_btb-compact`, the project's own checks passing on each (7 of 7, 7 of 7, 8 of 8 and
7 of 7), the equivalence proof of the ECO's final netlist against the patched RTL, and all four hand-off sets (record
in `runs/release_1_2.rst`, figures in `runs/signoff.csv`). Since release 1.1 the grade's lookup delay chain is trimmed,
which took its register skew from 35.1 to 15.8 ps (`runs/grade_clock_tree.rst`). Every commit after b2e79f2 touches
only README, runs/, doc/ and signoff/pending, except the refill pocket report (`make refill-pocket`), which reads
a built layout and leaves every build as it was.

Release 1.1 (commit 3baa03b, `runs/release_1_1.rst`) signed off the first three designs. RTL is frozen at cdb844e
(`runs/rtl_freeze.rst`); the late changes are the patches in `eco/`. SRAM figures rest on the typical-only fakeram
views and are estimates.

## Targets and results

The grade's limits are the base's except where its column gives its own, and the compact derivative's are the base's
with its own outline as the die-area goal. The figures are release 1.2's.

| target | limit | base | ECO revision | 900 MHz grade | compact derivative |
|---|---|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | >= 0 at 1,250 ps (grade 1,111 ps) | +102.7 ps | +63.9 ps | +91.2 ps | +86.4 ps |
| clk hold slack, FF (worst of SS, TT, FF), 10 ps uncertainty | >= 0 | +9.4 ps | +9.1 ps | +9.7 ps | +9.8 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.60 ns, hold +9.4 ps | setup +6.57 ns, hold +9.1 ps | setup +6.62 ns, hold +9.7 ps | setup +6.54 ns, hold +9.8 ps |
| port budgets, west 36/40%, north 40/44%, east and others 52/48% of the period | as the SDC | 450/500, 500/550, 650/600 ps; sdc and constrained pass | as the base | 400/445, 445/489, 578/534 ps; sdc and constrained pass | as the base |
| port-register clock skew | 5% of the period | 11.4 ps | 11.2 ps | 7.9 ps | 8.8 ps |
| starting utilization | 46% | 45.9% at the floorplan, 51.2% routed | 51.4% routed | 45.9% at the floorplan, 51.5% routed | 59.0% at the floorplan (its own 60%), 66.0% routed (band 57 to 70%) |
| outline, pins | 3:2, frozen at RTL freeze; the grade in the base's place | 194.40 x 129.60 um (25,194 um2) | unchanged | unchanged, 788 of 788 signal pins as the base's | 171.72 x 114.48 um (19,658.5 um2, the locked goal), its own pin map on the base's edges |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes | routing check passes | routing check passes | routing check passes |
| SLVT share | <= 25% of cells | 1.0% | 1.3% | 4.1% | 1.1% |
| idle standard-cell power at the design's clock | <= 15% of full load | 9.9% (0.820 of 8.322 mW, typical corner) | 9.8% (0.828 of 8.460 mW) | 9.9% (0.948 of 9.601 mW at 900 MHz) | 9.6% (0.791 of 8.217 mW) |
| flops behind clock gates | >= 90% | 95.2% | 95.2% | 95.2% | 95.2% |
| static IR drop per rail, fed at the M9 pins; macros at 3 and 2 mW (grade 3.375 and 2.25 mW) | <= 2.5% | 2.43% (VSS), 2.07% (VDD) | 2.42% (VSS), 2.07% (VDD) | 1.63% (VSS), 1.19% (VDD) | 1.46% (VSS), 1.21% (VDD), macros at 3 and 2 mW |
| prediction latency / first prefetch after its prediction | <= 4 / <= 4 cycles | 4 / 2 | 4 / 2 | 4 / 2 | 4 / 2 |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 (0.952 under retire pressure) | 1.00 | 1.00 |
| cells placed, 11 SRAMs | about 48,000 | 47,469 (40,226 synthesized) | 47,786 | 47,497 (40,401 synthesized) | 47,533 (the base's synthesis) |
| cells added or moved by the late changes | <= 1% | | 413 added, 10 moved (0.82%), 96 removed, 84 resized | |  |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement with the macros, clock tree, and the grid's M8, M9, V7 and V8 layers) | |  |
| DRC / LVS | clean | 0 on 29 draws / pass | 0 on 29 draws / pass | 0 on 25 draws of its release 1.1 layout, not redrawn / pass | 0 on 27 draws, 2.46% of the wire never drawn (pending) / pass |
| coverage, mutants | 90%, 85% and 70% | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 |
| total power (workload, typical corner) | none | 59.65 mW (50.71 mW in the SRAMs) | 59.72 mW (50.68 mW in the SRAMs) | 67.07 mW (56.85 mW in the SRAMs) | 59.53 mW (50.70 mW in the SRAMs) |

DRC runs the flow's deck on a draw of 52 of the die's 260 windows per run. `make drc-coverage` runs further draws,
each with its own seed, and counts for each design the share of its signal wire and standard cells in windows that
no draw reached (`runs/drc_coverage.rst`, draws run at commit f556aea on the layouts of release 1.1, the base's and the ECO
revision's by checksum). The base and the
ECO revision took 29 draws each, which together reached 210 of the 260 windows: the windows never drawn hold
**1.75% of the base's signal wire and 0.33% of its standard cells**, and **1.73% and 0.33% of the ECO revision's**,
against a bar of 2% of the wire. The 900 MHz grade took 25 draws (203 windows), which leave **1.84% of its signal
wire and 0.45% of its standard cells** never drawn. No draw found a violation. The compact derivative's die holds
18 x 12 windows of 10 um, of which a draw takes 44. Its 27 draws (the default and 26 seeds picked from screens of
seeds 1 to 60, `scripts/drc_draws.mk`) passed with no violation and reached 180 of the 216 windows, which leaves
**2.46% of its signal wire** never drawn, above the 2% bar. No screened seed reaches the other 36 windows, most of
them over its macro rows, so that bar is open in `signoff/pending` with a `tool:` reason, and
`make drc-undrawn-compact` runs the flow's deck on those 36 windows instead. The grade was re-laid in release 1.2
and its draws were not run again.

## Status

Closed: the RTL with its reference model and testbench, all four designs from synthesis to GDS with scan, clock
tree and power grid, the late changes as patches and a scripted stage on the frozen base, the 900 MHz grade and the
compact derivative from their own settings on the base's scripts, the four whole sign-offs of release 1.2 at b2e79f2,
the project's own checks on each (scan shift through all 8 chains, reset from an unknown state, utilization, Vt mix,
clock gating, idle power, latencies, and on the grade its pins against the base's), the floorplan and scan check of
each placement with its macro plan, and the hand-off sets of all four (`make handoff`), with standalone constraints
for each mode and corner. The grade's clock skew of release 1.1 is traced and mended (`runs/grade_clock_tree.rst`).

Open:
- The compact derivative's DRC draws leave 2.46% of its signal wire never drawn against the project's 2% bar, because
  no seed draws 36 of its windows (pending row `drc-coverage-compact`, above). The stand-in deck run on those windows
  found two `ACTIVE.LUP.1` markers in one window with a 2 um clip margin, shorter than the rule's 30 um reach; its
  rerun with a 31 um margin has not finished, so they are unexplained (`runs/drc_coverage.rst`). The grade's draws
  are of its release 1.1 layout.
- The four unit clock gates are placed at the root before the tree, but the tree builder moves them 47 to 88 um
  toward their registers in every design; holding them at the root is not done (specification, section Clocks and
  modes). Their enables keep over 800 ps of slack. `make check-clock-root` fails on the release 1.2 base and ECO
  revision, where they stand 56 to 107 um from the root buffer and three hang on leaf buffers, so `make checks` and
  `make checks-eco` fail there too until the gates are driven from the root buffer within 5 um of it.
- The compact derivative's C-BTB slot 0 clock leads its registers by 41.5 ps at the slow corner, 1.5 ps outside the
  plan's 20 to 40 ps, and its SRAM address and enable pins keep 122.9 ps, less than the 150 ps that the base keeps for
  the write slot, which the derivative does not take (`runs/compact.rst`).
- DRC is judged on draws of windows, as the command samples it; the windows never drawn (above) were not checked. The
  fakeram macros are black boxes in DRC and LVS, and every figure through them is an estimate.
- The ECO revision's change stage placed 39 tie cells on inputs that the changed netlist holds constant. Each tie cell
  that a draw reached carries four `LIG.LISD.S.7` markers and one `V0.S.1` marker of the kit's tie cells, in rules
  that the sign-off counts as stock and does not judge (the base's 6 tie cells carry the same). Sweeping those
  constants would remove them; it is a change of the ECO stage, left open (`runs/drc_coverage.rst`, section Stock
  markers).
- The static drop of the base and the ECO revision reaches 2.43% of the 2.5% at the block's M9 pins, which leaves the
  chip little for its own drop (integration notes, section Power). The grade's denser M8 leaves 0.87%, and the
  compact derivative's 1.0%.
- Most of the ECO's 413 added cells are cones that the netlist update rebuilt from the changed netlist; the new
  function is about 30 cells by hand count (`runs/eco.rst`).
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
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
| `make ci` | the test command: function checks with mutants and coverage, the bench of the ECO revision and of each change alone, the flow through global placement, equivalence of the placed netlist, the early sign-off on the placed DEF and the floorplan and scan check, then the compact derivative's placement, early sign-off and floorplan check; it ends with `N passed, N failed` |
| `make place` | the base from synthesis through scan and placement |
| `make final` | the base through clock tree, routing, fill and GDS (`make flow` adds views and pictures) |
| `make views` | hand-off views (LEF, Liberty, SPEF, SDC, netlist, GDS) |
| `make checks` | the project's own checks: scan shift through every chain, reset from an unknown state, utilization, Vt mix, clock gating, the unit clock gates on the root buffer's net within 5 um of it, idle power and latencies |
| `make eco` | the ECO revision: the patches applied to a copy, synthesis, the change brought into the frozen base (`make base-freeze`), routing, GDS and views |
| `make checks-eco`, `make equiv-eco` | the project's own checks and the equivalence proof on the ECO revision |
| `make grade-900mhz` | the 900 MHz grade in `build/900mhz`, after the base whose pins it copies: synthesis at 1,111 ps, layout with `flow/settings_900mhz.mk`, GDS, views and pictures |
| `make compact`, `make checks-compact` | the compact derivative in `build/compact` from `flow/settings_compact.mk` on the base's synthesis, and the project's own checks on it |
| `make regions`, `make congestion`, `make place-picture` | a placement's density by region of its macro plan, its global-route congestion map and its picture (with `GRADE=compact` for the derivative) |
| `make checks-900mhz` | the project's own checks on the grade at its period, and its pins against the base's |
| `make unit-gates`, `make unit-gates-eco` | each unit clock gate's distance from the root buffer, clock driver, enable slack and clock arrival against the registers behind it, on the routed layout (`GRADE=` picks the grade or the derivative) |
| `make check-idle-split` | after `make check-idle-power`, on its activity: the idle and workload power of the clock trunk up to the unit and port gates, the free tree, the gates, each gate's branch and the rest of the block, with the routed clock wire of each part (for another design, `make checks-eco CHECKS="check-idle-power check-idle-split"`, and so for the grade and the derivative) |
| `make report-paths PATHS_PERIOD=1111` | the worst path to each endpoint of a built layout at another period (`scripts/path_causes.py` groups them by cause) |
| `make refill-pocket` | the gap between the two C-BTB macros against the rest of the die on a built layout: density in the layout picture's 4 um bins, hold buffers per area, detour of the nets with a pin there and the fill predecode sum paths (`POCKET_STAGE=place` for a placement, `GRADE=compact` for the derivative) |
| `make handoff` | the hand-off sets of all four designs under `build/handoff` (GDS, netlists, standalone SDC per mode and corner, LEF, Liberty, SPEF, limits, scan chains, ECO scripts and patches, idle power, checksums) |
| `make drc-undrawn-compact` | the flow's DRC deck on each window of the derivative that no draw reached |
| `make drc-coverage -j 5` | after the builds: every listed DRC draw of the four designs (one sign-off run each, three threads, about 10 minutes), and the share of each layout in windows never drawn; fails above 2% of the signal wire |
| `make signoff` | rebuilds the four designs from a clean checkout and runs the whole sign-off, the project's own checks and the hand-off on each |
