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
pins grouped by edge and the clock spine, whose clock gates are labelled in yellow (the four unit gates stand together
at the root, at the south edge) and whose routed nets from the root buffer to the gated roots are drawn in cyan.

## Release 1.3

Four designs are delivered. The **base** and the **ECO revision** at 800 MHz and the **900 MHz grade** share the
outline, 194.40 x 129.60 um, and the pins. The **compact derivative** is the base's RTL and synthesized netlist laid
out anew at 800 MHz in 171.72 x 114.48 um, with two rows of macros and its own pin map (`runs/compact.rst`). A clean
clone at commit 0f3fa95 ran `make signoff SIGNOFF_ARGS=--record` and gave **SIGNOFF PASS** for `owasco_btb-base`,
`owasco_btb-eco`, `owasco_btb-900mhz` and `owasco_btb-compact`, the project's own checks passing on each (8 of 8,
8 of 8, 9 of 9 and 8 of 8), the equivalence proof of the ECO's final netlist against the patched RTL, and all four
hand-off sets (record in `runs/release_1_3.rst`, figures in `runs/signoff.csv`). Since release 1.2:

- The four unit clock gates stand in a column beside the root buffer, which drives each of them with no tree buffer
  between, in every design (`make check-clock-root`); the delay the tree builder had put ahead of each gate is built
  behind it as a trimmed chain (`runs/unit_gates_root.rst`). The base's idle standard-cell power fell from 0.820 to
  0.753 mW.
- The base's M8 straps are at 10.8 um, derived from where its drop was (`runs/ir_grid.rst`): the base and the ECO
  revision now drop 1.46% and 1.45% on VSS, 1.06% and 1.06% on VDD, against 2.43% and 2.07%.
- The base's repair keeps its synthesized logic and the changed netlist is placed and repaired before the netlist
  update, so the late changes land on the new base (`runs/unit_gates_root.rst`, section Late changes).

Every commit after 0f3fa95 touches only README, runs/, doc/, signoff/pending and the stand-in DRC script's time-out.
Release 1.2 (commit b2e79f2, `runs/release_1_2.rst`) and 1.1 (3baa03b) are recorded too. RTL is frozen at cdb844e
(`runs/rtl_freeze.rst`); the late changes are the patches in `eco/`. SRAM figures rest on the typical-only fakeram
views and are estimates.

## Targets and results

The grade's limits are the base's except where its column gives its own, and the compact derivative's are the base's
with its own outline as the die-area goal. The figures are release 1.3's, from the run at 0f3fa95.

| target | limit | base | ECO revision | 900 MHz grade | compact derivative |
|---|---|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | >= 0 at 1,250 ps (grade 1,111 ps) | +95.2 ps | +36.0 ps | +90.6 ps | +120.7 ps |
| clk hold slack, FF (worst of SS, TT, FF), 10 ps uncertainty | >= 0 | +9.5 ps | +9.8 ps | +6.0 ps | +9.7 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.59 ns, hold +9.5 ps | setup +6.58 ns, hold +9.8 ps | setup +6.63 ns, hold +6.0 ps | setup +6.55 ns, hold +9.7 ps |
| port budgets, west 36/40%, north 40/44%, east and others 52/48% of the period | as the SDC | 450/500, 500/550, 650/600 ps; sdc and constrained pass | as the base | 400/445, 445/489, 578/534 ps; sdc and constrained pass | as the base |
| port-register clock skew | 5% of the period | 8.9 ps | 9.3 ps | 9.0 ps | 8.7 ps |
| register clock skew (the tree's own target) | 25 ps | 15.6 ps | 16.0 ps | 19.0 ps | 16.0 ps |
| unit clock gates at the root | on the root buffer's net, within 5.0 um | 0.75 to 2.37 um | as the base | 0.59 to 2.21 um | 0.64 to 2.26 um |
| starting utilization | 46% | 45.9% at the floorplan, 51.4% routed | 51.5% routed | 45.9% at the floorplan, 51.8% routed | 59.0% at the floorplan (its own 60%), 66.0% routed (band 57 to 70%) |
| outline, pins | 3:2, frozen at RTL freeze; the grade in the base's place | 194.40 x 129.60 um (25,194 um2) | unchanged | unchanged, 788 of 788 signal pins as the base's | 171.72 x 114.48 um (19,658.5 um2, the locked goal), its own pin map on the base's edges |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes | routing check passes | routing check passes | routing check passes |
| SLVT share | <= 25% of cells | 3.1% | 3.3% | 1.8% | 7.0% |
| idle standard-cell power at the design's clock | <= 15% of full load | 9.1% (0.753 of 8.240 mW, typical corner) | 9.1% (0.761 of 8.377 mW) | 9.9% (0.954 of 9.637 mW at 900 MHz) | 10.2% (0.850 of 8.311 mW) |
| flops behind clock gates | >= 90% | 95.2% | 95.2% | 95.2% | 95.2% |
| static IR drop per rail, fed at the M9 pins; macros at 3 and 2 mW (grade 3.375 and 2.25 mW) | <= 2.5% (aim 2.0%) | 1.46% (VSS), 1.06% (VDD) | 1.45% (VSS), 1.06% (VDD) | 1.63% (VSS), 1.19% (VDD) | 1.46% (VSS), 1.21% (VDD) |
| prediction latency / first prefetch after its prediction | <= 4 / <= 4 cycles | 4 / 2 | 4 / 2 | 4 / 2 | 4 / 2 |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 (0.952 under retire pressure) | 1.00 | 1.00 |
| cells placed, 11 SRAMs | about 48,000 | 47,768 (40,226 synthesized) | 48,103 | 48,219 (40,401 synthesized) | 47,994 (the base's synthesis) |
| cells added or moved by the late changes | <= 1% | | 343 added, 26 moved (0.71%; 369 of the 474 allowed) | |  |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement with the macros, clock tree, and the grid's M8, M9, V7 and V8 layers) | |  |
| DRC / LVS | clean | 0 on its release draw / pass | 0 on its release draw / pass | 0 on its release draw / pass | 0 on its release draw / pass |
| coverage, mutants | 90%, 85% and 70% | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 |
| total power (workload, typical corner) | none | 59.55 mW (50.70 mW in the SRAMs) | 59.63 mW (50.67 mW in the SRAMs) | 67.10 mW (56.85 mW in the SRAMs) | 59.63 mW (50.70 mW in the SRAMs) |

DRC runs the flow's deck on a draw of windows of 10 um (52 of the base's 260, 44 of the compact's 216) per run, and
`make drc-coverage` runs further draws, each with its own seed, and counts the share of each design's signal wire in
windows that no draw reached, against a bar of 2% (`runs/drc_coverage.rst`). Every design's release draw in the run
above found no violation. On the release 1.3 layouts (the same by checksum in the build where the draws ran) every finished draw passed with 0 violations: the compact's 27 of 27 leave 3.09% of its wire never drawn (pending), and the grade's 21 of 25, the base's 14 of 29 and the ECO revision's 7 of 29, still running at landing, leave 2.26%, 6.72% and 12.65% (`runs/drc_coverage.rst`).

## Status

Closed: the RTL with its reference model and testbench, all four designs from synthesis to GDS with scan, clock
tree and power grid, the late changes as patches and a scripted stage on the frozen base, the 900 MHz grade and the
compact derivative from their own settings on the base's scripts, the four whole sign-offs of release 1.3 at
0f3fa95, the project's own checks on each (scan shift through all 8 chains, reset from an unknown state,
utilization, Vt mix, clock gating, the unit gates on the root buffer, idle power, latencies, and on the grade its pins
against the base's), the floorplan and scan check of each placement, and the hand-off sets of all four
(`make handoff`). In this release the unit clock gates are held at the root in every design, the drop of the base
and the ECO revision is under the 2.0% aim, the compact derivative's C-BTB slot 0 lead is inside the plan's window
(30.2 ps), and the two latch-up markers of the compact's window 1/9 are explained as an artefact of the first clip's
2 um margin (`runs/drc_coverage.rst`).

Open:
- DRC draws on the release 1.3 layouts had not finished for the grade (21 of 25), the base (14 of 29) and the ECO revision (7 of 29), so the 2% bar of wire never drawn is not met on them yet (2.26%, 6.72% and 12.65%); all finished draws passed.
- The compact derivative's DRC stand-in: the sign-off's draws never reach 36 of its windows (pending row
  `drc-coverage-compact`, a `tool:` reason; none of seeds 61 to 80, screened in this release, reaches them either).
  `make drc-undrawn-compact` runs the flow's deck on those windows with a 31 um margin; one window took about 50
  minutes on the loaded machine, and only window 1/9 was run on this release's layout (no marker outside the stock
  rules), so the stand-in has not passed on the others.
- The four port clock gates are placed beside their pins but the tree builder moves them toward their registers (the
  back-end gate 85 um in from the east edge), as in release 1.2. Holding them there was tried and left the ECO
  revision's expander queue 71.7 ps short on that base, so the release keeps the builder's places
  (`runs/unit_gates_root.rst`, section Port gates).
- The late changes' timing depends on the base layout: the same ECO stage met the clock by +16.8 ps at the route stage
  on the released base (+36.0 ps at sign-off) and missed by 71.7 ps on the trial base. The netlist update splices the
  stale-expansion drop into the expander queue's already deep paths; eight attempts are recorded.
- With the lookup gate at the root the SRAM clocks lead their registers by about 20 ps at the fast corner, against
  about 30 ps before, so the fakeram's 50 ps hold takes more padding (2,607 hold cells in the base against 2,258).
- DRC is judged on draws of windows, as the command samples it; the windows never drawn were not checked. The
  fakeram macros are black boxes in DRC and LVS, and every figure through them is an estimate.
- The ECO revision's change stage places tie cells on inputs that the changed netlist holds constant, which carry
  `LIG.LISD.S.7` and `V0.S.1` markers of the kit's tie cells, in rules that the sign-off counts as stock
  (`runs/drc_coverage.rst`, section Stock markers).
- Most of the ECO's 343 added cells are cones that the netlist update rebuilt from the changed netlist; the new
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
