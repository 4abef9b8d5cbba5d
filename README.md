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

## Release 1.5

Four designs are delivered. The **base** and the **ECO revision** at 800 MHz and the **900 MHz grade** share the
outline, 194.40 x 129.60 um, and the pins. The **compact derivative** is the base's RTL and synthesized netlist laid
out anew at 800 MHz in 171.72 x 114.48 um (`runs/compact.rst`). A clean clone at commit e916d86 ran
`make signoff SIGNOFF_ARGS=--record` once, uninterrupted, in 100 minutes, and gave **SIGNOFF PASS** for
`owasco_btb-base`, `owasco_btb-eco`, `owasco_btb-900mhz` and `owasco_btb-compact`, the project's own checks passing
on each (8 of 8, 8 of 8, 9 of 9 and 8 of 8), the equivalence proof of the ECO's final netlist against the patched
RTL, each late change built and proven alone, and all four hand-off sets (record in `runs/release_1_5.rst`, figures
in `runs/signoff.csv`). The synthesized netlists are release 1.4's by checksum. Since release 1.4 every layout is
built again with its hold padding taken back at its causes (`runs/hold_cells.rst`):

- `make hold-cells` charges each hold cell to the path it pads. Release 1.4 had 2,607 in the base, most of them on
  the fill bus and on scan steps, on paths with 25 to 40 ps of hold slack to spare.
- Hold repair before routing pads only what is 10 ps short or worse on estimated wires, and the repair on extracted
  wires holds 8 ps past the uncertainty, from the flow-to-sign-off correlation (`make hold-correlation`).
- The SRAM clocks lead their launching registers by 32 ps at the fast corner, derived from the fakeram's hold, and
  SRAM inputs are repaired only on extracted wires. No SRAM input of the base needs a hold cell.
- The port registers are clocked ahead of the register mean, the earliest 44 ps at the slow corner (37 ps in the
  grade), inside sign-off's 5% window for port registers, through port gates moved up their trunks behind a buffer
  of their own.
- Scan chains are stitched by clock group within each stripe, so scan-shift padding fell from 989 cells to 48.
- Hold cells: base 689, ECO revision 689, grade 674, compact 782, each under half of release 1.4's. The placed
  count falls to 45,345 in the base, below the plan's estimate of 48,000; the filter stays at 48 entries.
- In the compact derivative the free tree hangs on a delay chain of its own, trimmed to the unit gates that the tree
  builder put on the root net, and the route step sizes leaf buffers again on extracted wires, so the tree spreads
  17.4 ps without the port registers against its own 25 ps target (28.2 ps in a first release run at 08f2777,
  `runs/compact_tree.rst`). The other designs take neither option and have the first run's GDS by checksum.

The ECO patches apply unchanged to the new base: 32 cells added, none moved (`runs/eco_patch.rst`). The net-function
search aid that the patches were written with is committed (`scripts/net_functions.py`, `make check-net-functions`).

Later commits touch only README, runs/, doc/, signoff/pending, the DRC draws' seed lists and the stand-in's judging
of a stopped run (`scripts/drc_draws.mk`, `scripts/drc_undrawn.py`, which neither the build nor `make signoff` uses)
and one comment in `flow/settings_compact.mk`. Release 1.4 (68d4976, `runs/release_1_4.rst`),
1.3 (0f3fa95), 1.2 (b2e79f2) and 1.1 (3baa03b) are recorded too and build from their commits. RTL is frozen at
cdb844e (`runs/rtl_freeze.rst`). SRAM figures rest on the typical-only fakeram views and are estimates.

## Targets and results

The grade's limits are the base's except where its column gives its own, and the compact derivative's are the base's
with its own outline as the die-area goal. Every figure is release 1.5's, from the run at e916d86, except the tree's
spread (the flow's own route-stage figure of the same layouts) and the hold-cell counts (`make hold-cells` on them).

| target | limit | base | ECO revision | 900 MHz grade | compact derivative |
|---|---|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | >= 0 at 1,250 ps (grade 1,111 ps) | +95.4 ps | +65.6 ps | +63.1 ps | +104.4 ps |
| clk hold slack, FF (worst of SS, TT, FF), 10 ps uncertainty | >= 0 | +5.3 ps | +5.3 ps | +6.1 ps | +3.3 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.58 ns, hold +5.3 ps | setup +6.58 ns, hold +5.3 ps | setup +6.61 ns, hold +6.1 ps | setup +6.57 ns, hold +3.3 ps |
| port budgets, west 36/40%, north 40/44%, east and others 52/48% of the period | as the SDC | 450/500, 500/550, 650/600 ps; sdc and constrained pass | as the base | 400/445, 445/489, 578/534 ps; sdc and constrained pass | as the base |
| port-register clock skew (port registers ahead of the mean on purpose) | 5% of the period | 43.9 ps | 44.0 ps | 45.8 ps | 56.5 ps |
| register clock skew without the port registers (the tree's own target; flow's routed spread at SS) | 25 ps | 23.5 ps | 23.5 ps | 16.5 ps | 17.4 ps |
| hold cells | at most half of release 1.4's (1,300 / 1,300 / 1,378 / 1,362) | 689 (was 2,607) | 689 (was 2,607) | 674 (was 2,757) | 782 (was 2,724) |
| unit clock gates at the root | on the root buffer's net, within 5.0 um | 0.91 to 2.53 um | as the base | 1.13 to 2.75 um | 0.53 to 1.07 um |
| starting utilization | 46% | 45.9% at the floorplan, 50.4% routed | 50.5% routed | 45.9% at the floorplan, 50.7% routed | 59.0% at the floorplan (its own 60%), 65.2% routed (band 57 to 70%) |
| outline, pins | 3:2, frozen at RTL freeze; the grade in the base's place | 194.40 x 129.60 um (25,194 um2) | unchanged | unchanged, 788 of 788 signal pins as the base's | 171.72 x 114.48 um (19,658.5 um2, the locked goal), its own pin map on the base's edges |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes | routing check passes | routing check passes | routing check passes |
| SLVT share | <= 25% of cells | 6.4% | 6.4% | 2.9% | 0.7% |
| idle standard-cell power at the design's clock | <= 15% of full load | 10.2% (0.832 of 8.141 mW, typical corner) | 10.1% (0.837 of 8.267 mW) | 9.6% (0.877 of 9.158 mW at 900 MHz) | 9.1% (0.738 of 8.072 mW) |
| flops behind clock gates | >= 90% | 95.2% | 95.2% | 95.2% | 95.2% |
| static IR drop per rail, fed at the M9 pins; macros at 3 and 2 mW (grade 3.375 and 2.25 mW) | <= 2.5% (aim 2.0%) | 1.45% (VSS), 1.06% (VDD) | 1.45% (VSS), 1.06% (VDD) | 1.63% (VSS), 1.19% (VDD) | 1.46% (VSS), 1.21% (VDD) |
| prediction latency / first prefetch after its prediction | <= 4 / <= 4 cycles | 4 / 2 | 4 / 2 | 4 / 2 | 4 / 2 |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 (0.952 under retire pressure) | 1.00 | 1.00 |
| cells placed, 11 SRAMs | about 48,000 (an estimate) | 45,345 (40,226 synthesized) | 45,375 | 45,812 (40,401 synthesized) | 45,945 (the base's synthesis) |
| cells added or moved by the late changes | <= 1% | | 32 added, 0 moved (0.07%; 5 resized, 2 removed, no tie cell) | |  |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement with the macros, clock tree, and the grid's M8, M9, V7 and V8 layers) | |  |
| DRC / LVS | clean | 0 on its release draw / pass | 0 on its release draw / pass | 0 on its release draw / pass | 0 on its release draw / pass |
| coverage, mutants | 90%, 85% and 70% | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 |
| total power (workload, typical corner) | none | 59.45 mW (50.70 mW in the SRAMs) | 59.52 mW (50.67 mW in the SRAMs) | 66.67 mW (56.84 mW in the SRAMs) | 59.39 mW (50.70 mW in the SRAMs) |

The port registers sit ahead of the mean on purpose (`doc/plan.rst`, section Port registers ahead of the mean), so
sign-off's own clock skew figure, 58.2 ps in the base, counts that offset; the tree's row reads the other registers.

DRC runs the flow's deck on a draw of windows of 10 um (52 of the base's 260, 44 of the compact's 216) per run, and
`make drc-coverage` runs further draws, each with its own seed, and counts the share of each design's signal wire in
windows that no draw reached, against a bar of 2% (`runs/drc_coverage.rst`). Every design's release draw found no
violation. On the release 1.5 layouts every listed draw found 0 violations, and the windows never drawn hold 1.67% of
the wire in the base and the ECO revision (32 draws each) and 1.89% in the grade (32 draws), under the bar. The
compact derivative's 27 draws leave 39 windows over its macro rows, 3.25% of its wire (open, below).

## Status

Closed: the RTL with its reference model and testbench, all four designs from synthesis to GDS with scan, clock
tree and power grid, the late changes as patches of the frozen netlist, each buildable alone, the 900 MHz grade and the
compact derivative from their own settings on the base's scripts, the four whole sign-offs of release 1.5 at
e916d86 in one run, the project's own checks on each (scan shift through all 8 chains, reset from an unknown state,
utilization, Vt mix, clock gating, the unit gates on the root buffer, idle power, latencies, and on the grade its pins
against the base's), the floorplan and scan check of each placement, and the hand-off sets of all four
(`make handoff`). In this release the hold padding of every design is under half of release 1.4's, with setup and
hold positive in every mode and corner at sign-off.

Open:
- The compact derivative's DRC: the sign-off's draws never reach 39 of its windows, 3.25% of its signal wire on the
  release 1.5 layout (pending row `drc-coverage-compact`, a `tool:` reason). The flow's deck stands in on those
  windows in 13 clips (`make drc-undrawn-compact`): 19 of the 39 windows ran it with only stock markers, and 20 (1.58% of the wire) were not finished at landing, so it has not passed (`runs/drc_coverage.rst`, section Release 1.5).
- Port inputs still take 468 to 547 hold cells, mostly one small buffer per fill input, because the slow corner's
  port window stops the advance at about 27 ps at the fast corner. Sign-off hold is +3.3 to +6.1 ps.
- The port clock gates stand at their registers, not beside their pins. On the release 1.5 base their trunk draws
  69.1 uW in idle against 71.0 uW in release 1.4, so the base's rise in idle share from 9.1% to 10.2% (0.753 to
  0.832 mW) is not the trunk's and is not yet placed; the other designs' port gates were not measured again
  (`runs/port_gates.rst`, section Release 1.5 base).
- The stale-expansion patch gates every load of the expander queue's valid bits, so its check enters the
  oldest-first pick that the RTL keeps it out of; the prefetch address registers keep 65.6 ps against the base's
  105.0 ps.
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
| `make ci` | the test command: function checks with mutants and coverage, the bench of the ECO revision and of each change alone, the flow through global placement, equivalence of the placed netlist, the early sign-off on the placed DEF, the net-function aid's known answers and the floorplan and scan check, then the compact derivative's placement, early sign-off and floorplan check; it ends with `N passed, N failed` |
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
| `make hold-cells` | every hold cell of a built layout charged to the worst hold path through it at the fast corner: port inputs by interface, SRAM inputs by macro, register to register, scan shift, with clock arrivals, hold requirement, own delay, padding and slack (`GRADE=` or `HOLD_CELLS_FROM=` for another design) |
| `make hold-correlation` | hold slack of every endpoint near the worst on the flow's extracted wires against a sign-off run's parasitics (`CORRELATION_SIGNOFF=` its `--out` folder) |
| `make check-net-functions`, `make net-functions` | the search aid for late changes (`scripts/net_functions.py`) on its known answers for the write slot, and on a search of one's own (`NET_FUNCTIONS_ARGS`) |
| `make handoff` | the hand-off sets of all four designs under `build/handoff` (GDS, netlists, standalone SDC per mode and corner, LEF, Liberty, SPEF, limits, scan chains, ECO scripts and patches, idle power, checksums) |
| `make drc-undrawn-compact` | the flow's DRC deck on each window of the derivative that no draw reached |
| `make drc-coverage -j 5` | after the builds: every listed DRC draw of the four designs (one sign-off run each, three threads, about 10 minutes), and the share of each layout in windows never drawn; fails above 2% of the signal wire |
| `make signoff` | rebuilds the four designs from a clean checkout and runs the whole sign-off, the project's own checks and the hand-off on each |
