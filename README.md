# Owasco-BTB

Owasco-BTB is the footprint-carrying unconditional branch target buffer of one server core's front end. It accepts one
46-bit fetch-block address per cycle and returns hit, type, offset and a 46-bit target four cycles later. It also
prefetches the instruction lines that were fetched after each call, jump and return the last time it ran. It holds a
4-way U-BTB of 1,024 entries with a 12-bit call and a 12-bit return footprint each, a direct-mapped C-BTB refilled
from L1-I predecode, a return buffer, an 8-entry return stack, a footprint recorder, an expander with a 48-entry region
filter, and an update queue fed by the back end. It is one flat block (`owasco_btb`) on one clock with eleven SRAM
macros, built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C.

![Layout of owasco_btb](runs/owasco_btb_layout.png)

The final layout shows standard-cell placement density in 4 um bins, the eleven SRAM macros by instance name, the
pins grouped by edge and the clock spine, whose clock gates are labelled in yellow and whose routed nets from the root
buffer to the gated roots are drawn in cyan.

## Release 1.0

Two revisions are delivered in the same outline, 194.40 x 129.60 um: the **base** and the **ECO revision**, which
adds both late changes (the write slot and stale expansions) to the frozen base as a scripted change of at most 1%
of its cells. Both are signed off. A clean clone at commit f230157 ran `make signoff SIGNOFF_ARGS=--record`,
which built both revisions to GDS and hand-off views, and gave **SIGNOFF PASS** for `owasco_btb-base` and for
`owasco_btb-eco`, `7 passed, 0 failed` for the project's own checks on each, and the equivalence proof of the ECO's
final netlist against the patched RTL (record in `runs/release.rst`, figures of both in `runs/signoff.csv`). RTL is
frozen at cdb844e (`runs/rtl_freeze.rst`); the late changes are the patches in `eco/`. SRAM figures rest on the
typical-only fakeram views and are estimates.

## Targets and results

| target | limit | base | ECO revision |
|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 1,250 ps, 35 ps uncertainty, 5% OCV | >= 0 | +102.7 ps | +63.9 ps |
| clk hold slack, FF (worst of SS, TT, FF), 10 ps uncertainty | >= 0 | +9.4 ps | +9.1 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.60 ns, hold +9.4 ps | setup +6.57 ns, hold +9.1 ps |
| port budgets (west 450/500, north 500/550, east 650/600 ps) | as the SDC | sdc and constrained pass | sdc and constrained pass |
| port-register clock skew | 62.5 ps | 11.4 ps | 11.2 ps |
| starting utilization | 46% | 45.9% at the floorplan, 51.2% routed | 51.4% routed |
| outline | 3:2, frozen at RTL freeze | 194.40 x 129.60 um (25,194 um2) | unchanged |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes | routing check passes |
| SLVT share | <= 25% of cells | 1.0% | 1.3% |
| idle standard-cell power | <= 15% of full load | 9.9% (0.820 of 8.322 mW, typical corner) | 9.8% (0.828 of 8.460 mW) |
| flops behind clock gates | >= 90% | 95.2% | 95.2% |
| static IR drop per rail, fed at the M9 pins | <= 2.5% | 2.43% (VSS), 2.07% (VDD) | 2.42% (VSS), 2.07% (VDD) |
| prediction latency / first prefetch after its prediction | <= 4 / <= 4 cycles | 4 / 2 | 4 / 2 |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 (0.952 under retire pressure) |
| cells placed, 11 SRAMs | about 48,000 | 47,469 (40,226 synthesized) | 47,786 |
| cells added or moved by the late changes | <= 1% | | 413 added, 10 moved (0.82%), 96 removed, 84 resized |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement with the macros, clock tree); the stage never edits the power grid, and the grid check passes |
| DRC / LVS | clean | 0 / pass | 0 / pass |
| coverage, mutants | 90%, 85% and 70% | lines 99.3%, branches 97.9%, mutants 30/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 30/30 and 20/20 |
| total power (workload, typical corner) | none | 59.65 mW (50.71 mW in the SRAMs) | 59.72 mW (50.68 mW in the SRAMs) |

DRC runs the flow's deck on a draw of 52 of the die's 260 windows per run. The base's layout, which the ECO
revision shares except for its changed cells and 1,116 rerouted nets, was also checked on six further draws, and all seven draws together
covered 143 of the 260 windows with no violation (`runs/release.rst`).

## Status

Closed: the RTL with its reference model and testbench, both revisions from synthesis to GDS with scan, clock tree
and power grid, the late changes as patches and a scripted stage on the frozen base, both whole sign-offs, the
project's own checks on both (scan shift through all 8 chains, reset from an unknown state, utilization, Vt mix,
clock gating, idle power, latencies), and the hand-off sets of both revisions (`make handoff`).

Open, none of it a missed target:
- DRC is judged on a draw of windows, as the command samples it; 143 of 260 windows of the base were covered over
  seven draws. The fakeram macros are black boxes in DRC and LVS, and every figure through them is an estimate.
- The static drop reaches 2.43% of the 2.5% at the block's M9 pins, which leaves the chip little for its own drop
  (integration notes, section Power).
- The hand-off constraints carry slow-corner port delays; timing the fast corner with them needs the correction
  that the integration notes give.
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
| `make ci` | the test command: function checks with mutants and coverage, the bench of the ECO revision and of each change alone, the flow through global placement, equivalence of the placed netlist, the early sign-off on the placed DEF and the floorplan and scan check; it ends with `N passed, N failed` |
| `make place` | the base from synthesis through scan and placement |
| `make final` | the base through clock tree, routing, fill and GDS (`make flow` adds views and pictures) |
| `make views` | hand-off views (LEF, Liberty, SPEF, SDC, netlist, GDS) |
| `make checks` | the project's own checks: scan shift through every chain, reset from an unknown state, utilization, Vt mix, clock gating, idle power and latencies |
| `make eco` | the ECO revision: the patches applied to a copy, synthesis, the change brought into the frozen base (`make base-freeze`), routing, GDS and views |
| `make checks-eco`, `make equiv-eco` | the project's own checks and the equivalence proof on the ECO revision |
| `make handoff` | the hand-off sets of both revisions under `build/handoff` (GDS, netlists, standalone SDC, LEF, Liberty, SPEF, limits, scan chains, ECO scripts and patches, idle power, checksums) |
| `make signoff` | rebuilds both revisions from a clean checkout and runs the whole sign-off, the project's own checks and the hand-off on each |
