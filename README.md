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

## Release 1.4

Four designs are delivered. The **base** and the **ECO revision** at 800 MHz and the **900 MHz grade** share the
outline, 194.40 x 129.60 um, and the pins. The **compact derivative** is the base's RTL and synthesized netlist laid
out anew at 800 MHz in 171.72 x 114.48 um (`runs/compact.rst`). A clean clone at commit 68d4976 ran
`make signoff SIGNOFF_ARGS=--record` and gave **SIGNOFF PASS** for `owasco_btb-base`, `owasco_btb-eco`,
`owasco_btb-900mhz` and `owasco_btb-compact`, the project's own checks passing on each (8 of 8, 8 of 8, 9 of 9 and
8 of 8), the equivalence proof of the ECO's final netlist against the patched RTL, and each late change built and
proven alone (`make eco-each`). The run then stopped in the ECO revision's hand-off, whose file list named removed
scripts; that was mended at 851c122 and `make handoff` was run again in the same clone (record in
`runs/release_1_4.rst`, figures in `runs/signoff.csv`). The base, the grade and the compact derivative rebuilt to
release 1.3's GDS. Since release 1.3:

- Each late change is a patch of the frozen netlist, edit commands in `eco/` that name base cells by their
  synthesized names (`runs/eco_patch.rst`). The ECO revision adds 32 cells, moves none, resizes 8 and removes 2,
  against 343, 26, 84 and 96 in release 1.3, for a hand count of about 4 and 29 cells. No tie cell is added. Its
  sign-off setup is +62.6 ps (was +36.0 ps), and the same files routed at +51.6 ps on a base laid out with the port
  gates held, where release 1.3's cone rebuild missed by 71.7 ps.
- The write slot alone adds 3 cells and removes 2 (+81.4 ps at the route stage), the stale expansions alone add 29
  and resize 11 (+50.6 ps); each is proven against the RTL with its patch alone.
- The port clock gates are documented as built: each stands at its registers, not at its pin
  (`runs/port_gates.rst`).
- The base's and the grade's DRC draws are finished, and the compact's stand-in clips neighbouring windows together
  (`runs/drc_coverage.rst`).

Later commits touch only README, runs/, doc/, signoff/pending, the hand-off file list and the DRC stand-in's
scripts. Releases 1.3 (0f3fa95), 1.2 (b2e79f2) and 1.1 (3baa03b) are recorded too. RTL is frozen at cdb844e
(`runs/rtl_freeze.rst`). SRAM figures rest on the typical-only fakeram views and are estimates.

## Targets and results

The grade's limits are the base's except where its column gives its own, and the compact derivative's are the base's
with its own outline as the die-area goal. The figures are release 1.4's, from the run at 68d4976.

| target | limit | base | ECO revision | 900 MHz grade | compact derivative |
|---|---|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | >= 0 at 1,250 ps (grade 1,111 ps) | +95.2 ps | +62.6 ps | +90.6 ps | +120.7 ps |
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
| idle standard-cell power at the design's clock | <= 15% of full load | 9.1% (0.753 of 8.240 mW, typical corner) | 9.1% (0.760 of 8.370 mW) | 9.9% (0.954 of 9.637 mW at 900 MHz) | 10.2% (0.850 of 8.311 mW) |
| flops behind clock gates | >= 90% | 95.2% | 95.2% | 95.2% | 95.2% |
| static IR drop per rail, fed at the M9 pins; macros at 3 and 2 mW (grade 3.375 and 2.25 mW) | <= 2.5% (aim 2.0%) | 1.46% (VSS), 1.06% (VDD) | 1.45% (VSS), 1.06% (VDD) | 1.63% (VSS), 1.19% (VDD) | 1.46% (VSS), 1.21% (VDD) |
| prediction latency / first prefetch after its prediction | <= 4 / <= 4 cycles | 4 / 2 | 4 / 2 | 4 / 2 | 4 / 2 |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 (0.952 under retire pressure) | 1.00 | 1.00 |
| cells placed, 11 SRAMs | about 48,000 | 47,768 (40,226 synthesized) | 47,798 | 48,219 (40,401 synthesized) | 47,994 (the base's synthesis) |
| cells added or moved by the late changes | <= 1% | | 32 added, 0 moved (0.07%; 32 of the 474 allowed; 8 resized, 2 removed, no tie cell) | |  |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement with the macros, clock tree, and the grid's M8, M9, V7 and V8 layers) | |  |
| DRC / LVS | clean | 0 on its release draw / pass | 0 on its release draw / pass | 0 on its release draw / pass | 0 on its release draw / pass |
| coverage, mutants | 90%, 85% and 70% | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 |
| total power (workload, typical corner) | none | 59.55 mW (50.70 mW in the SRAMs) | 59.62 mW | 67.10 mW (56.85 mW in the SRAMs) | 59.63 mW (50.70 mW in the SRAMs) |

In the ECO revision's column, setup, hold, cells, the late-change counts, idle share, drop and power were read from
the release 1.4 run; its skews, scan slack, latencies and coverage are release 1.3's figures and were not read again
from this run.

DRC runs the flow's deck on a draw of windows of 10 um (52 of the base's 260, 44 of the compact's 216) per run, and
`make drc-coverage` runs further draws, each with its own seed, and counts the share of each design's signal wire in
windows that no draw reached, against a bar of 2% (`runs/drc_coverage.rst`). Every design's release draw found no
violation. The base's 29 draws leave 1.96% of its wire never drawn and the grade's 25 leave 1.87%, all with 0
violations. On the ECO revision's new layout 17 of its 29 draws passed with 0 violations and leave 4.32% never drawn;
the other 12 stopped when the machine's disk filled, with no DRC result. The compact's 27 draws leave 3.09%
(pending, below).

## Status

Closed: the RTL with its reference model and testbench, all four designs from synthesis to GDS with scan, clock
tree and power grid, the late changes as patches of the frozen netlist, each buildable alone, the 900 MHz grade and the
compact derivative from their own settings on the base's scripts, the four whole sign-offs of release 1.4 at
68d4976, the project's own checks on each (scan shift through all 8 chains, reset from an unknown state,
utilization, Vt mix, clock gating, the unit gates on the root buffer, idle power, latencies, and on the grade its pins
against the base's), the floorplan and scan check of each placement, and the hand-off sets of all four
(`make handoff`). In this release the ECO revision is the frozen base with a patch of each change (32 cells added,
none moved, no tie cell), each change is proven alone, the same patches land on a second base, and the base's and
grade's DRC draws are finished under the 2% bar.

Open:
- ECO revision DRC: 17 of 29 draws on the release 1.4 layout passed with 0 violations, leaving 4.32% of its signal
  wire never drawn against the 2% bar; the other 12 draws stopped when the disk filled and were not run again
  (`make drc-coverage-eco` resumes them).
- The compact derivative's DRC stand-in: the sign-off's draws never reach 36 of its windows (pending row
  `drc-coverage-compact`, a `tool:` reason). `make drc-undrawn-compact` now clips neighbouring windows together with
  one 31 um margin. On the released layout 22 of the 36 windows finished with only stock markers; the other 14 (1.15%
  of the wire) were stopped when the machine ran out of memory, so the stand-in has not passed.
- The four port clock gates stand at their registers, where the tree builder puts them, and not beside their pins
  (the back-end gate 64.0 um in from the east edge in the base, 173.0 um in the grade and 86.9 um in the compact
  derivative). Their enables keep at least 189.6 ps of setup at SS and 36.7 ps of hold at FF, and their ungated trunk
  draws 71.0, 81.5 and 107.5 uW idle (`runs/port_gates.rst`). Holding them beside the pins is a change for a later
  base; the patches were shown to land on such a base (`runs/eco_patch.rst`).
- The stale-expansion patch gates every load of the expander queue's valid bits, so its check enters the
  oldest-first pick that the RTL keeps it out of; the prefetch address registers keep 62.6 ps against the base's
  127.7 ps.
- With the lookup gate at the root the SRAM clocks lead their registers by about 20 ps at the fast corner, against
  about 30 ps before, so the fakeram's 50 ps hold takes more padding (2,607 hold cells in the base against 2,258).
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
