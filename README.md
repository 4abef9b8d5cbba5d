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

## Targets and results

Figures come from the release run on a clean clone at commit cc98a75 (RTL frozen at cdb844e): `make signoff
SIGNOFF_ARGS=--record`, which ended in **SIGNOFF PASS** and `7 passed, 0 failed` for the project's own checks
(record in `runs/first_signoff.rst`, figures in `runs/signoff.csv`). SRAM figures rest on the typical-only fakeram
views and are estimates.

| target | limit | measured |
|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 1,250 ps, 35 ps uncertainty, 5% OCV | >= 0 | +116.2 ps |
| clk hold slack, FF (and SS, TT), 10 ps uncertainty | >= 0 | +9.4 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.5 ns, hold +9.4 ps |
| port budgets (west 450/500, north 500/550, east 650/600 ps) | as the SDC | sdc and constrained checks pass |
| clock skew / port-register skew | 62.5 ps at ports | 34.8 ps / 19.5 ps |
| starting utilization | 46% | 45.9% at the floorplan, 51.4% after routing |
| outline | 3:2, long side north | 194.40 x 129.60 um, frozen at RTL freeze |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes |
| SLVT share | <= 25% of cells | 0.9% |
| idle standard-cell power | <= 15% of full load | 9.8% (0.780 of 7.991 mW, typical corner) |
| flops behind clock gates | >= 90% | 95.2% |
| static IR drop per rail | <= 2.5% | 2.42% (VSS), VDD lower |
| prediction latency | <= 4 cycles | 4 |
| first prefetch after its prediction | <= 4 cycles | 2 (credit free) |
| lookups per cycle (workload) | >= 0.95 | 1.00 |
| cells (placed, routed) | about 48,000 | 47,260 (40,237 synthesized), 11 SRAMs |
| DRC / LVS | clean | 0 / pass (DRC on 52 of 260 windows) |
| coverage, mutants | 90%, 85% and 70% | lines 99.0%, branches 97.6%, mutants 30/30 and 18/20 |
| total power (workload) | none | 59.3 mW (50.7 mW in the SRAMs) |


## Status

Closed: the full RTL with its reference model and testbench, the base revision's layout from synthesis to GDS with
scan, clock tree and power grid, the whole sign-off and the project's own checks (scan shift through all 8 chains,
reset from an unknown state, utilization, Vt mix, clock gating, idle power, latencies). RTL freeze is declared at
cdb844e with the outline above (`runs/rtl_freeze.rst`). The base revision is signed off.

Open:
- The two late changes (write slot and stale expansions) are not built yet: no ECO scripts, patches or ECO sign-off
  configuration, so the ECO revision and its hand-off are open. `make base-freeze` already copies the routed base
  that they will start from.
- Two control-logic mutants survive within the bar (return-stack way write, update-queue refresh).
- DRC is judged on 52 of 260 windows, as the command samples it; the fakeram macros are black boxes there and in LVS.


## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural SRAM models |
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
| `make ci` | the test command: function checks with mutants and coverage, the flow through global placement, equivalence of the placed netlist, the early sign-off on the placed DEF and the floorplan and scan check; it ends with `N passed, N failed` |
| `make flow` | synthesis through placement |
| `make final` | clock tree, routing, fill and GDS |
| `make views` | hand-off views (LEF, Liberty, SPEF, SDC, netlist, GDS) |
| `make checks` | the project's own checks: scan shift through every chain, reset from an unknown state, utilization, Vt mix, clock gating, idle power and latencies |
| `make signoff` | rebuilds every result from a clean checkout and runs the whole sign-off and the project's own checks |
