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

## Release 1.8

Five designs are delivered. The **base**, the **ECO revision** and the **metal-only revision** at 800 MHz and the
**900 MHz grade** share the outline, 194.40 x 129.60 um, and the pins. The **compact derivative** is the base's RTL
and synthesized netlist laid out anew at 800 MHz in 171.72 x 114.48 um (`runs/compact.rst`). A clean clone at
commit dcc3b1f ran `make signoff SIGNOFF_ARGS=--record` once, uninterrupted, in 135 minutes, and gave
**SIGNOFF PASS** for `owasco_btb-base`, `owasco_btb-eco`, `owasco_btb-metal`, `owasco_btb-900mhz` and
`owasco_btb-compact`, the project's own checks passing on each (9 of 9, 9 of 9, 12 of 12, 9 of 9 and 8 of 8), the
equivalence proofs of the ECO and metal-only revisions against the patched RTL, each late change built and proven
alone (the write slot also as a metal-only change), and all five hand-off sets (record in `runs/release_1_8.rst`,
figures in `runs/signoff.csv`). A first run at 898ae0c passed the base, failed the ECO revision's frozen check on an
except list that still named release 1.7's cells, and was stopped; the list was written again at dcc3b1f. One
requirement is not met for all traffic: the first-prefetch bound (below, and `signoff/pending`).

- **Recorder.** A recording that moves in while all 8 queue entries are held takes the entry of the oldest pending
  recording (the head when it is pending, else the second), which is dropped without a write-back, and the merge no
  longer drops a recording on a full count (Owasco-BTB interface, section Footprint recorder). Eight predicted calls
  that fetch never reads no longer keep every later recording out until a flush. The change is the recorder alone
  (4422b7e, `runs/rtl_freeze.rst`), so every design is synthesized or laid out again. The testbench's recorder run
  has a new test, `recorder_unread_full`, seen failing on the old recorder.
- **Late changes.** Synthesis of the new RTL gave every other module new cell names, so the release 1.7 patches
  were written again (`eco/README.rst`). The old ones stay in `eco/release_1_7`, outside the build and CI, and run
  at a44e6ab. The ECO revision adds 96 cells (the patches' 35 and 61 hold buffers), removes none and moves 53; the
  metal-only revision takes 41 spares from 13 groups and draws 87 nets again.
- **First prefetch.** The requirement bounds every first prefetch at 4 cycles after its prediction. The block meets
  it under the specification's three conditions (credits back within 8 cycles, on-path hits merging at least five
  cycles apart, no pool decrease pending), where every first line leaves 2 cycles after its prediction. Outside them
  it misses, and no design that keeps to its credits can meet it there (Owasco-BTB specification, section
  First-line bound, and `runs/first_line_bound.rst`).

Later commits touch only README, runs/ and doc/. Release 1.7 (a44e6ab, `runs/release_1_7.rst`), 1.6 (bf3a469),
1.5 (e916d86), 1.4 (68d4976), 1.3 (0f3fa95), 1.2 (b2e79f2) and 1.1 (3baa03b) are recorded too and build from their
commits. SRAM figures rest on the typical-only fakeram views and are estimates.

## Targets and results

The grade's limits are the base's except where its column gives its own, and the compact derivative's are the base's
with its own outline as the die-area goal. Every figure is release 1.8's, from the run at dcc3b1f, except the tree's
spread and the starting utilization (the flow's own figures of the same layouts), the hold-cell counts
(`make hold-cells`), the unit gates' distances (`make unit-gates`), the metal-only revision's DRC draws
(`make drc-coverage-metal`) and the first-prefetch figures outside the bound's conditions (the testbench's
`first_lines` run, `runs/first_line_bound.rst`). The first four were read in builds whose GDS checksums are the
release run's.

| target | limit | base | ECO revision | metal-only revision | 900 MHz grade | compact derivative |
|---|---|---|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | >= 0 at 1,250 ps (grade 1,111 ps) | +53.9 ps | +63.5 ps | +54.0 ps | +38.1 ps | +96.9 ps |
| clk hold slack, FF (worst of SS, TT, FF), 10 ps uncertainty | >= 0 | +2.6 ps | +5.2 ps | +2.7 ps | +3.0 ps | +6.3 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.54 ns, hold +2.6 ps | setup +6.54 ns, hold +5.2 ps | setup +6.54 ns, hold +2.7 ps | setup +6.61 ns, hold +3.0 ps | setup +6.49 ns, hold +6.3 ps |
| scan_en in the functional mode (a south input at 52% of the period) | >= 0 | timed, within the rows above (its own worst paths not read out for this release) | as the base | as the base | as the base | as the base |
| port budgets, west 36/40%, north 40/44%, east and others 52/48% of the period | as the SDC | 450/500, 500/550, 650/600 ps; sdc and constrained pass | as the base | as the base | 400/445, 445/489, 578/534 ps; sdc and constrained pass | as the base |
| port-register clock skew (port registers ahead of the mean on purpose) | 5% of the period | 47.9 ps | 48.0 ps | 47.9 ps | 43.6 ps | 49.6 ps |
| register clock skew without the port registers (the tree's own target; flow's routed spread at SS) | 25 ps | 19.5 ps | 19.6 ps | 19.8 ps | 21.2 ps | 18.9 ps |
| hold cells | at most half of release 1.4's (1,300 / 1,300 / 1,300 / 1,378 / 1,362) | 628 (met, 650) | 689 (missed) | 628, the base's cells (met) | 680 (met, 689) | 791 (missed, 681) |
| unit clock gates at the root | on the root buffer's net, within 5.0 um | 0.75 to 2.37 um | as the base | as the base | 1.51 to 2.59 um | 0.64 to 2.26 um |
| starting utilization | 46% | 46.0% at the floorplan, 51.3% routed | 51.4% routed | 51.3% routed | 45.9% at the floorplan, 51.0% routed | 59.4% at the floorplan (its own 60%), 65.9% routed (band 57 to 70%) |
| outline, pins | 3:2, frozen at RTL freeze; the grade in the base's place | 194.40 x 129.60 um (25,194 um2) | unchanged | unchanged | unchanged, 788 of 788 signal pins as the base's | 171.72 x 114.48 um (19,658.5 um2, the locked goal), its own pin map on the base's edges |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes | routing check passes | routing check passes; only M2 to M7 and V1 to V6 differ from the base | routing check passes | routing check passes |
| SLVT share | <= 25% of cells | 1.7% | 1.8% | 1.7% | 6.3% | 0.9% |
| idle standard-cell power at the design's clock | <= 15% of full load | 10.4% (0.853 of 8.214 mW, typical corner) | 10.3% (0.859 of 8.319 mW) | 10.3% (0.854 of 8.308 mW) | 11.0% (1.017 of 9.262 mW at 900 MHz) | 8.6% (0.722 of 8.430 mW) |
| flops behind clock gates | >= 90% | 95.2% | 95.1% | 95.2% | 95.2% | 95.2% |
| static IR drop, worse rail, fed at the M9 pins; macros at 3 and 2 mW (grade 3.375 and 2.25 mW) | <= 2.5% (aim 2.0%) | 1.45% | 1.45% | 1.45% | 1.63% | 1.46% |
| prediction latency | <= 4 cycles | 4 | 4 | 4 | 4 | 4 |
| first prefetch after its prediction | <= 4 cycles | 2 under the specification's three conditions (`check-latency` and the credits run); outside them missed: 644 of 9,781 first lines late, the worst 18 cycles after its prediction (14 over the bound), and 4 dropped, each the first line of the oldest queued expansion, which a full expansion queue drops to make room (pool 3, credits back after 8 cycles, fetch redirecting itself inside hits' shadows) | as the base; first lines of stale expansions are dropped by the flush as the change intends | as the ECO revision | as the base | as the base |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 | 0.998 | 1.00 | 1.00 |
| cells placed, 11 SRAMs | about 48,000 (an estimate) | 46,658 with 912 spares (40,554 synthesized) | 46,754 | 46,658 | 46,439 (40,223 synthesized) | 46,548 (the base's synthesis) |
| spare cells | 1 to 2% of placed cells, every row site within about 15 um of a group | 57 groups, 912 cells (2.0%), farthest site 16.6 um | as the base | 41 used, from 13 groups | none | none |
| cells added, moved, resized or removed by the late changes | <= 1% added or moved; metal-only 0 | | 96 added, 53 moved (0.32%; 64 resized, 0 removed, no tie cell) | 0 of each, 87 nets drawn again | | |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement, clock tree, the grid's M8, M9, V7 and V8) | frozen check passes (base layers, pins, pin order, outline, clock tree, the grid's M8, M9, V7 and V8, no exception) | | |
| DRC / LVS | clean; at most 2% of the signal wire in windows no draw reached | 0 on its release draw; listed draws not run on this layout / pass | 0 on its release draw; listed draws not run / pass | 0 on its release draw and on all 38 listed draws, but 2.21% of its signal wire never drawn (missed, 2%); touched-window check could not run / pass | 0 on its release draw; listed draws not run / pass | 0 on its release draw; listed draws not run / pass |
| coverage, mutants | 90%, 85% and 70% | lines 99.3%, branches 98.0%, mutants 29/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 29/30 and 20/20 | lines 99.3%, branches 98.3%, mutants 29/30 and 20/20 | lines 99.3%, branches 98.0%, mutants 29/30 and 20/20 | lines 99.3%, branches 98.0%, mutants 29/30 and 20/20 |
| total power (workload, typical corner) | none | 59.51 mW (50.70 mW in the SRAMs) | 59.56 mW (50.67 mW in the SRAMs) | 59.55 mW (50.67 mW in the SRAMs) | 66.78 mW (56.85 mW in the SRAMs) | 59.74 mW (50.70 mW in the SRAMs) |

The port registers sit ahead of the mean on purpose (`doc/plan.rst`, section Port registers ahead of the mean), so
sign-off's own clock skew figure, 60.8 ps in the base, counts that offset; the tree's row reads the other registers.
The worst setup path of the base, the ECO revision, the metal-only revision and the grade is the refill's predecode
sum, as in earlier releases, and the compact derivative's runs from the recorder's incoming slot into the update
queue. The mutant that survives in every design is the `later_base == '0` term of the recorder's
`incoming_first_base`, which matters only when the incoming recording is the second while a later stored entry
exists, and the queue never holds that state.

DRC runs the flow's deck on a draw of windows of 10 um (52 of the base's 260, 44 of the compact's 216) per run, and
`make drc-coverage` runs further draws, each with its own seed, and counts the share of each design's signal wire in
windows that no draw reached, against a bar of 2% (`runs/drc_coverage.rst`). Every design's release draw found no
violation. On the release 1.8 layouts the metal-only revision's 38 listed draws all passed with 0 violations,
but they leave 2.21% of its signal wire never drawn (46 windows), over the 2% bar, and `make drc-touched-metal` could
not run: one drawn net (`net5549`, the output of a repair buffer whose loads the change moved) has no wire, which the
touched-window script refuses (`runs/drc_coverage.rst`, section Release 1.8). The other four designs' listed draws
were not run on these layouts, so their share of wire never drawn is not known for this release.

## Status

Closed: the RTL with its reference model and testbench, all five designs from synthesis to GDS with scan, clock
tree and power grid, the base's spare cells with their placement check, the late changes as patches of the frozen
netlist and as a metal-only change onto the spares, each buildable alone, the 900 MHz grade and the compact
derivative from their own settings on the base's scripts, the five whole sign-offs of release 1.8 at dcc3b1f in one
run, the project's own checks on each (scan shift through all 8 chains, reset from an unknown state, utilization, Vt
mix, clock gating, the unit gates on the root buffer, idle power, latencies, the spares at their recorded masters and
places, on the metal-only revision its layer, net and base-digest comparisons, and on the grade its pins against the
base's), the floorplan and scan check of each placement, and the hand-off sets of all five (`make handoff`).

Open:
- First prefetch: the requirement's 4-cycle bound is met only under the specification's three conditions. Outside
  them, with a pool of 3, credits back after exactly 8 cycles and fetch redirecting itself inside hits' shadows, the
  testbench's `first_lines` run (seeds 1 to 5, base RTL at 898ae0c) left 644 of 9,781 first lines late, the worst 18
  cycles after its prediction (14 over the bound), and dropped 4, each the first line of the oldest queued
  expansion, which a full expansion queue drops to make room for a new one; with credits back after 1 to 8 cycles
  176 of 9,574 were late, the worst 15 cycles after its prediction, and 2 dropped the same way. The specification's
  own case (six restart hits in consecutive cycles) sends its last three first lines 10 cycles after their
  predictions. Listed in `signoff/pending` as `first-prefetch-bound`.
- DRC draws on the release 1.8 layouts: the metal-only revision's 38 listed draws passed with 0 violations but leave
  2.21% of its wire never drawn (bar 2%, missed; no seeds were screened for the new layout), and its touched-window
  check stops on a drawn net without wire (`net5549`), so whether every touched window was drawn is not known. The
  other four designs' listed draws were not run, so only their release draws (52 or 44 windows each, 0 violations)
  stand for them.
- Hold cells: the ECO revision (689 against 650) and the compact derivative (791 against 681) are over the bar of
  half of release 1.4's count; the base (628), the metal-only revision (the base's cells) and the grade (680) meet
  it. The ECO revision's excess is the late-change stage's own hold repair, which pads about 60 port inputs whatever
  the change, because the new base reads +4.4 ps of hold on the stage's extraction, under its 8 ps margin
  (`runs/release_1_8.rst`). Sign-off hold is +2.6 to +6.3 ps.
- The grade and the compact derivative take no spare cells.
- The fakeram macros are black boxes in DRC and LVS, and every figure through them is an estimate.
- Known limits of the recorder's full-queue rule (Owasco-BTB interface, section Footprint recorder): a recording is
  dropped to make room even when the same cycle's beat frees an entry, and a restart lookup redirects every held
  recording, so when the stream lags across a redirect with the queue full, a recording of the new path takes the
  place of the youngest older one even if fetch read its lines. Under a lasting lag without a redirect, recordings
  that do not fit are dropped as they arrive (`recorder_lag`: 20, 17, 15, 14 and 13 of the 23 middle calls record
  at lags of 36 to 60 cycles).
- Known limits of the bench: the 4-cycle `be_ready` bound of the write slot is checked by directed cases only, the
  random runs reach the write-back drop at 5 only by chance and never reach a recorder skip, no case has a copy
  event cancel the new recording in the cycle that would drop another to make room for it, or a beat arm or open
  the recording that such a drop removes (the model follows both rules in every cycle, but no run reaches them), no
  directed case has the pending head itself be the youngest redirected recording, or a restart lookup merge in the
  cycle after the one whose restart counts, `recorder_lag_unread` and `recorder_unread_full` also pass on the release
  1.8 recorder (only `recorder_lag` from a lag of 36 cycles and `recorder_kinds` tell the two apart),
  `recorder_kinds_full` reaches the queue's eighth entry only because the recorder fills the lowest free entry,
  the simulator and sign-off's Verilator draw different random traffic from one seed, the return-stack mutant is
  caught through stack cancels alone (`eco/BENCH.rst`), and the recorder's surviving mutant above has no test that
  can reach it.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural SRAM models |
| `eco/` | the late changes: RTL and bench patches of the write slot and of stale expansions, their layout and metal-only patches, the base digest and their notes; `eco/release_1_6/`, `eco/release_1_7/` and `eco/release_1_8/` keep the layout patches of those releases, outside the build and CI (they run at bf3a469, a44e6ab and dcc3b1f) |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC of the functional (`func`) and scan-shift (`shift`) modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and hand-off stages |
| `tools/` | the tool layer: synthesis script, tool make include, wrappers and versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list (`first-prefetch-bound`) |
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
