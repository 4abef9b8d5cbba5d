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

## Release 1.9

Five designs are delivered. The **base**, the **ECO revision** and the **metal-only revision** at 800 MHz and the
**900 MHz grade** share the outline, 194.40 x 129.60 um, and the pins. The **compact derivative** is the base's RTL
and synthesized netlist laid out anew at 800 MHz in 171.72 x 114.48 um (`runs/compact.rst`). A clean clone at
commit 9b31677 ran `make signoff SIGNOFF_ARGS=--record` once, uninterrupted, in 117 minutes, and gave
**SIGNOFF PASS** for `owasco_btb-base`, `owasco_btb-eco`, `owasco_btb-metal`, `owasco_btb-900mhz` and
`owasco_btb-compact`, the project's own checks passing on each (9 of 9, 9 of 9, 12 of 12, 9 of 9 and 8 of 8), the
equivalence proofs of the ECO and metal-only revisions against the patched RTL, each late change built and proven
alone (the write slot also as a metal-only change), and all five hand-off sets (record in `runs/release_1_9.rst`,
figures in `runs/signoff.csv`). One requirement is not met for all traffic: the first-prefetch bound (below, and
`signoff/pending`). The project's own bar for hold cells is missed in four designs and the grade's tree spread in
one (Status).

- **Recorder.** A full queue keeps its held recordings and drops the new one, except that a recording held when an
  on-path restart lookup merged may be one that fetch never reads, and the youngest such pending recording makes
  room (Owasco-BTB interface, section Footprint recorder). Release 1.8 dropped the pending head instead, which is
  the recording that a lagging access stream reaches next, so from a lag of about 8 recordings nothing was
  recorded. The change is the recorder and its restart input (7ac8669, `runs/rtl_freeze.rst`), so every design is
  synthesized or laid out again. The testbench's recorder run has new tests, `recorder_lag` (seen failing on the
  release 1.8 recorder from a lag of 36 cycles) and `recorder_kinds_full`, and `recorder_unread_full` also runs with
  sixteen unread calls.
- **Late changes.** Synthesis of the new RTL gave every other module new cell names, so the release 1.8 patches
  were written again (`eco/README.rst`). The old ones stay in `eco/release_1_8`, outside the build and CI, and run
  at dcc3b1f. The ECO revision adds 51 cells (the patches' 32 and 19 hold buffers), removes none and moves 8; the
  metal-only revision takes 34 spares from 15 groups and draws 75 nets again.
- **First prefetch.** The requirement bounds every first prefetch at 4 cycles after its prediction. The block meets
  it under the specification's three conditions (credits back within 8 cycles, on-path hits merging at least five
  cycles apart, no pool decrease pending), where every first line leaves 2 cycles after its prediction. Outside them
  it misses, and no design that keeps to its credits can meet it there (Owasco-BTB specification, section
  First-line bound, and `runs/first_line_bound.rst`).

Later commits touch only README, runs/, doc/ and the ECO configuration's change goal, which now allows 1% of the new
base's placed cells (461, release 1.8's 466 in the release run; the goal check passed again with 461 on the same
build). Release 1.8 (dcc3b1f, `runs/release_1_8.rst`), 1.7 (a44e6ab), 1.6 (bf3a469), 1.5 (e916d86), 1.4
(68d4976), 1.3 (0f3fa95), 1.2 (b2e79f2) and 1.1 (3baa03b) are recorded too and build from their commits. SRAM
figures rest on the typical-only fakeram views and are estimates.

## Targets and results

The grade's limits are the base's except where its column gives its own, and the compact derivative's are the base's
with its own outline as the die-area goal. Every figure is release 1.9's, from the run at 9b31677, except the tree's
spread and the starting utilization (the flow's own figures of the same layouts), the hold-cell counts
(`make hold-cells`), the unit gates' distances (`make unit-gates`), the metal-only revision's DRC draws
(`make drc-coverage-metal`) and the first-prefetch figures outside the bound's conditions (the testbench's
`first_lines` run, `runs/first_line_bound.rst`). The first four were read in the release clone's builds.

| target | limit | base | ECO revision | metal-only revision | 900 MHz grade | compact derivative |
|---|---|---|---|---|---|---|
| clk setup slack, SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | >= 0 at 1,250 ps (grade 1,111 ps) | +85.3 ps | +76.5 ps | +68.9 ps | +78.0 ps | +76.3 ps |
| clk hold slack, FF (worst of SS, TT, FF), 10 ps uncertainty | >= 0 | +3.8 ps | +5.7 ps | +4.2 ps | +5.0 ps | +5.7 ps |
| scan_clk, 10 ns, shift mode | >= 0 | setup +6.58 ns, hold +3.8 ps | setup +6.58 ns, hold +5.7 ps | setup +6.57 ns, hold +4.2 ps | setup +6.61 ns, hold +5.0 ps | setup +6.53 ns, hold +5.7 ps |
| scan_en in the functional mode (a south input at 52% of the period) | >= 0 | timed, within the rows above (its own worst paths not read out for this release) | as the base | as the base | as the base | as the base |
| port budgets, west 36/40%, north 40/44%, east and others 52/48% of the period | as the SDC | 450/500, 500/550, 650/600 ps; sdc and constrained pass | as the base | as the base | 400/445, 445/489, 578/534 ps; sdc and constrained pass | as the base |
| port-register clock skew (port registers ahead of the mean on purpose) | 5% of the period | 44.5 ps | 44.6 ps | 43.3 ps | 37.4 ps | 50.0 ps |
| register clock skew without the port registers (the tree's own target; flow's routed spread at SS) | 25 ps | 24.6 ps | 24.2 ps | 22.2 ps | 25.4 ps (missed) | 12.1 ps |
| hold cells | at most half of release 1.4's (1,300 / 1,300 / 1,300 / 1,378 / 1,362) | 757 (missed, 650) | 776 (missed) | 757, the base's cells (missed) | 785 (missed, 689) | 677 (met, 681) |
| unit clock gates at the root | on the root buffer's net, within 5.0 um | 0.86 to 2.37 um | as the base | as the base | 0.75 to 2.37 um | 1.13 to 2.21 um |
| starting utilization | 46% | 45.8% at the floorplan, 50.9% routed | 50.9% routed | 50.9% routed | 46.0% at the floorplan, 51.1% routed | 59.1% at the floorplan (its own 60%), 65.2% routed (band 57 to 70%) |
| outline, pins | 3:2, frozen at RTL freeze; the grade in the base's place | 194.40 x 129.60 um (25,194 um2) | unchanged | unchanged | unchanged, 788 of 788 signal pins as the base's | 171.72 x 114.48 um (19,658.5 um2, the locked goal), its own pin map on the base's edges |
| signal layers / power layers | M1-M7 / M8-M9 | routing check passes | routing check passes | routing check passes; only M2 to M7 and V1 to V6 differ from the base | routing check passes | routing check passes |
| SLVT share | <= 25% of cells | 3.8% | 3.8% | 3.8% | 4.5% | 0.9% |
| idle standard-cell power at the design's clock | <= 15% of full load | 9.8% (0.782 of 7.957 mW, typical corner) | 9.8% (0.788 of 8.061 mW) | 9.7% (0.783 of 8.051 mW) | 9.8% (0.918 of 9.336 mW at 900 MHz) | 9.5% (0.783 of 8.243 mW) |
| flops behind clock gates | >= 90% | 95.1% | 95.1% | 95.1% | 95.2% | 95.2% |
| static IR drop, worse rail, fed at the M9 pins; macros at 3 and 2 mW (grade 3.375 and 2.25 mW) | <= 2.5% (aim 2.0%) | 1.45% | 1.45% | 1.45% | 1.62% | 1.46% |
| prediction latency | <= 4 cycles | 4 | 4 | 4 | 4 | 4 |
| first prefetch after its prediction | <= 4 cycles | 2 under the specification's three conditions (`check-latency` and the credits run); outside them missed: 644 of 9,781 first lines late, the worst 18 cycles after its prediction (14 over the bound), and 4 dropped, each the first line of the oldest queued expansion, which a full expansion queue drops to make room (pool 3, credits back after 8 cycles, fetch redirecting itself inside hits' shadows) | as the base; first lines of stale expansions are dropped by the flush as the change intends | as the ECO revision | as the base | as the base |
| lookups per cycle (workload) | >= 0.95 | 1.00 | 0.998 | 0.998 | 1.00 | 1.00 |
| cells placed, 11 SRAMs | about 48,000 (an estimate) | 46,194 with 912 spares (40,190 synthesized) | 46,245 | 46,194 | 46,338 (40,299 synthesized) | 45,730 (the base's synthesis) |
| spare cells | 1 to 2% of placed cells, every row site within about 15 um of a group | 57 groups, 912 cells (2.0%), farthest site 16.4 um | as the base | 34 used, from 15 groups | none | none |
| cells added, moved, resized or removed by the late changes | <= 1% added or moved; metal-only 0 | | 51 added, 8 moved (0.13%; 14 resized, 0 removed, no tie cell) | 0 of each, 75 nets drawn again | | |
| outline, pins, macros, grid, clock buffers | frozen | | frozen check passes (pins, pin order, outline, placement, clock tree, the grid's M8, M9, V7 and V8) | frozen check passes (base layers, pins, pin order, outline, clock tree, the grid's M8, M9, V7 and V8, no exception) | | |
| DRC / LVS | clean; at most 2% of the signal wire in windows no draw reached | 0 on its release draw; listed draws not run on this layout / pass | 0 on its release draw; listed draws not run / pass | 0 on its release draw and on all 38 listed draws, but 2.30% of its signal wire never drawn (missed, 2%) and 2 of 66 touched windows drawn by none (stand-in run stopped before a verdict) / pass | 0 on its release draw; listed draws not run / pass | 0 on its release draw; listed draws not run / pass |
| coverage, mutants | 90%, 85% and 70% | lines 100%, branches 99.2%, mutants 29/30 and 20/20 | lines 100%, branches 99.4%, mutants 29/30 and 20/20 | lines 100%, branches 99.4%, mutants 29/30 and 20/20 | lines 100%, branches 99.2%, mutants 29/30 and 20/20 | lines 100%, branches 99.2%, mutants 29/30 and 20/20 |
| total power (workload, typical corner) | none | 59.25 mW (50.69 mW in the SRAMs) | 59.30 mW (50.67 mW in the SRAMs) | 59.29 mW (50.67 mW in the SRAMs) | 66.85 mW (56.85 mW in the SRAMs) | 59.56 mW (50.71 mW in the SRAMs) |

The port registers sit ahead of the mean on purpose (`doc/plan.rst`, section Port registers ahead of the mean), so
sign-off's own clock skew figure, 58.6 ps in the base, counts that offset; the tree's row reads the other registers.
The worst setup path of the base and the compact derivative is the refill's predecode sum, as in earlier releases,
the ECO revision's runs from the new epoch register into the expansion queue, the metal-only revision's from the
recorder's head select into the back end's ready, and the grade's from the region filter into the expansion queue
(`runs/release_1_9.rst`). The mutant that survives in every design is the `later_base == '0` term of the recorder's
`incoming_first_base`, which matters only when the incoming recording is the second while a later stored entry
exists, and the queue never holds that state.

DRC runs the flow's deck on a draw of windows of 10 um (52 of the base's 260, 44 of the compact's 216) per run, and
`make drc-coverage` runs further draws, each with its own seed, and counts the share of each design's signal wire in
windows that no draw reached, against a bar of 2% (`runs/drc_coverage.rst`). Every design's release draw found no
violation. On the release 1.9 layouts the metal-only revision's 38 listed draws all passed with 0 violations,
but they leave 2.30% of its signal wire never drawn (50 windows), over the 2% bar, and `make drc-touched-metal` finds
2 of the 66 windows that the change touches (1/6 and 8/7) drawn by no listed draw (`runs/drc_coverage.rst`, section
Release 1.9). The flow's deck ran on clips of those two windows (`make drc-undrawn-metal`) under a 40-minute limit,
which stopped it before either window was judged. The other four designs' listed draws were not run on these layouts, so their
share of wire never drawn is not known for this release.

## Status

Closed: the RTL with its reference model and testbench, all five designs from synthesis to GDS with scan, clock
tree and power grid, the base's spare cells with their placement check, the late changes as patches of the frozen
netlist and as a metal-only change onto the spares, each buildable alone, the 900 MHz grade and the compact
derivative from their own settings on the base's scripts, the five whole sign-offs of release 1.9 at 9b31677 in one
run, the project's own checks on each (scan shift through all 8 chains, reset from an unknown state, utilization, Vt
mix, clock gating, the unit gates on the root buffer, idle power, latencies, the spares at their recorded masters and
places, on the metal-only revision its layer, net and base-digest comparisons, and on the grade its pins against the
base's), the floorplan and scan check of each placement, and the hand-off sets of all five (`make handoff`).

Open:
- First prefetch: the requirement's 4-cycle bound is met only under the specification's three conditions. Outside
  them, with a pool of 3, credits back after exactly 8 cycles and fetch redirecting itself inside hits' shadows, the
  testbench's `first_lines` run (seeds 1 to 5, base RTL at 9b31677) left 644 of 9,781 first lines late, the worst 18
  cycles after its prediction (14 over the bound), and dropped 4, each the first line of the oldest queued
  expansion, which a full expansion queue drops to make room for a new one; with credits back after 1 to 8 cycles
  176 of 9,574 were late, the worst 15 cycles after its prediction, and 2 dropped the same way. The specification's
  own case (six restart hits in consecutive cycles) sends its last three first lines 10 cycles after their
  predictions. Listed in `signoff/pending` as `first-prefetch-bound`.
- DRC draws on the release 1.9 layouts: the metal-only revision's 38 listed draws passed with 0 violations but leave
  2.30% of its wire never drawn (bar 2%, missed; no seeds were screened for the new layout), and 2 of its 66 touched
  windows (1/6, 8/7) are drawn by no listed draw; the stand-in run on their clips was stopped by its time limit
  before a verdict. The other four designs'
  listed draws were not run, so only their release draws (52 or 44 windows each, 0 violations) stand for them.
- Hold cells: the base (757 against 650), the ECO revision (776), the metal-only revision (the base's cells) and the
  grade (785 against 689) are over the bar of half of release 1.4's count; the compact derivative (677 against 681)
  meets it. Most of the base's rise over release 1.8 (628) is on the C-BTB macros' write data (105 cells against 2):
  the SRAM clock lead is set against the mean arrival of the registers that drive each macro, and the refill's word
  registers sit on a leaf about 10 ps ahead of that mean, so the lead over them is 6 ps against the macro's 55 ps of
  hold (`runs/release_1_9.rst`). The tree was not changed for this release. Sign-off hold is +3.8 to +5.7 ps.
- Tree spread: the grade's routed spread without the port registers is 25.4 ps at SS, 0.4 ps over the tree's own
  target of 25 ps (18.5 ps after the tree); sign-off's clock and port-skew checks pass.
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
