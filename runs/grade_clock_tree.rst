900 MHz grade: clock skew behind the lookup gate
================================================

The 900 MHz grade uses the base's tree settings, with a 25 ps skew target
(``CTS_MAX_SKEW``). Even so, Release 1.1 (section Figures) signed it off at a
register clock skew of 35.1 ps and a port-register skew of 23.4 ps at SS. The
base had 19.3 and 11.4 ps. The flow's own figures showed the same gap. We
found that the late leaves are the 1,282 registers behind the lookup gate, and
that they are put there by the SRAM branch step (``flow/sram_clocks.tcl``),
not by the tree builder. A new grade setting trims the lookup gate's delay
chain, and with it the grade signs off at 15.8 and 7.9 ps.

Where the skew sits
-------------------

We timed every register clock pin of the tree and routed databases of the
base (``build/flow``) and of the grade (``build/900mhz``). The routed ones
were read with the SPEF of their own route stage
(``route/reports/owasco_btb.spef``). Each pin was assigned to the first clock
gate above it. Arrivals are midway between early and late, as
``flow/report_clock.tcl`` counts them. Our means and spreads equal those in
each stage's ``metrics.txt``. The final stage adds only fillers to the routed
database, so we did not time it separately.

Mean clock arrival by branch at SS, routed layout:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Base (ps)
     - Grade (ps)
     - Grade, chain trimmed (ps)
   * - ``u_cg_lookup``, behind the delay chain
     - 1,282
     - 259.0
     - 257.2
     - 238.2
   * - ``u_cg_footprint``
     - 4,020
     - 245.8
     - 234.0
     - 233.5
   * - ``u_cg_update``
     - 878
     - 246.8
     - 229.5
     - 230.0
   * - ``u_cg_config``
     - 13
     - 249.2
     - 228.4
     - 227.5
   * - ``u_cg_fill_port``
     - 440
     - 252.5
     - 235.8
     - 236.3
   * - ``u_cg_fetch_port``
     - 45
     - 242.4
     - 228.6
     - 228.7
   * - ``u_cg_be_port``
     - 92
     - 249.0
     - 228.6
     - 228.4
   * - ``u_cg_access_port``
     - 40
     - 244.9
     - 227.4
     - 226.7
   * - no gate
     - 343
     - 247.9
     - 234.2
     - 233.6
   * - all, earliest to latest
     - 7,153
     - 241.8 to 261.3
     - 226.3 to 260.1
     - 225.9 to 240.6

In the grade, the earliest leaves are ungated registers of the footprint
recorder (``u_recorder/incoming_base_q[*]``) and the port gates' registers, at
226 to 229 ps. The latest are the lookup registers (``u_path_track``,
``u_read_select``, ``u_return_stack``, ``u_output_stage``), at 254 to 260 ps.
If the lookup registers are left out, the spread is 14.1 ps in the grade and
12.5 ps in the base. The worst port register at SS,
``u_output_stage/fetch_pred_target[37]``, is itself behind the lookup chain.
The late group also pulls the mean up, and the port budgets count from that
mean.

Cause
-----

The tree builder did not spend skew on timing. Its own report on placement
wires gives a balanced tree with 6.1 ps across the registers (4.6 ps in the
base), inside the 25 ps bound. The late group appears in the step that
follows.

``flow/sram_clocks.tcl`` moves the lookup gate up to ``clknet_0_clk``, right
under the root buffer. Its registers then hang behind a chain made of the two
buffers that the gate skipped (``lookup_delay_0`` and ``lookup_delay_1``). The
gate output also feeds the three SRAM trunks, so it drives four loads over
182 um of wire. On the routed grade, the lookup gate's output arrives at
104.7 ps, later than the footprint gate's (95.6 ps), although it sits a level
higher. The chain then adds 49 ps. The step rates each tap and trunk size
mainly by the SRAM leads, and charges a register move at only one lead per
5 ps. The grade's tree log shows the move::

    lookup gate on clknet_0_clk, trunk BUFx16f_ASAP7_75t_L, macro buffers BUFx10_ASAP7_75t_L: 20 of 22 leads in the window, registers moved 35.1 ps

The base's tree has the same fault (34.0 ps on the same line). Routing
reduced it there by chance. The route stage resizes the SRAM trunks for the
leads on extracted wires. In the base it picked ``BUFx4``, ``BUFx4`` and
``BUFx6f`` trunks, which unloaded the gate and brought the lookup registers to
13 ps behind the footprint branch. In the grade it kept ``BUFx16f``,
``BUFx16f`` and ``BUFx12f``, and the registers stayed 23 ps behind. The base
therefore met its target through a side effect of the trunk trim. The tree
itself does not need this skew at 1,111 ps, as the setup slack below shows.

We ruled out the other suspects:

- Repair cells in the clock nets. Every driver on the grade's 371 routed clock
  nets is a tree buffer, a clock gate, a chain cell or an SRAM buffer. Between
  the tree and routing, only the SRAM trunks and macro buffers changed size.
- Detours around the M8 via stacks. The grade's clock wiring is 13,068 um
  routed against 8,093 um of bounding box (1.615), with 22,275 vias. The base
  has 12,828 um against 8,049 um (1.594), with 22,256 vias. The largest
  detour in each is a high-fanout tree net of about 50 um.
- The new placement. In the grade the update queue and the back-end port's
  registers stand in the west (mean x of 22 um, against 114 and 131 um in the
  base), and the lookup registers spread over x 14 to 110 um (12 to 74 um in
  the base). The tree builder absorbed both moves: outside the lookup branch
  the spread is 14.1 ps against 12.5 ps.
- A deeper gated branch. The grade's lookup branch is one level shallower
  than the base's (7 cells from the root against 8). This is part of the
  tree builder's balance and does not make the branch late.

Fix
---

``flow/sram_clocks.tcl`` gains a chain trim, which runs only where
``SRAM_CHAIN_BUFFERS`` is set. After the tap and the sizes are chosen, the
delay chain is built again from those cells, no longer than the skipped
chain. The step keeps the chain whose registers lie nearest the mean of all
other registers at both corners. ``flow/settings_900mhz.mk`` sets the list to
the trunk buffers. The base does not set it, so the base's tree is unchanged.
We rebuilt the base's tree stage from ``build/flow/place`` with the changed
script, and its DEF and ``metrics.txt`` equal those in ``build/flow/cts``
byte for byte. The ECO revision does not run the tree stage.

In the grade, one ``BUFx12f`` was kept (``build/900mhz_tree/cts/cts.log``)::

    lookup chain BUFx6f_ASAP7_75t_L: registers 13.6, -2.6 ps after the others (slow, fast)
    lookup chain BUFx12f_ASAP7_75t_L: registers 13.3, -2.1 ps after the others (slow, fast)
    lookup chain BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L: registers 29.1, 7.6 ps after the others (slow, fast)
    lookup chain kept: BUFx12f_ASAP7_75t_L

The demonstration build is ``make GRADE=900mhz GRADE_BUILD=build/900mhz_tree
NUM_CORES=4 grade-layout``. Its synthesis netlist, floorplan and placement
equal those of ``build/900mhz``. We ran sign-off on it twice:
``signoff run signoff/owasco_btb_900mhz.toml -D build=build/900mhz_tree -j 4``
with ``--only slack --out build/signoff/grade_tree`` (5 minutes), and with
``--only clocks --out build/signoff/grade_tree_clocks`` (25 minutes). Both
passed. The figures are from ``report.json`` in each folder. The port-skew
item at SS reads::

    0.0078667 ns (at most 0.05555), u_refill/fill_held$_DFF_P_/CLK at 0.2269, mean 0.2347; 0 of 775 port registers over

The worst setup path is still the fill predecode into a refill slot, from the
fill port's gate into the lookup gate's branch. Its capture clock now
arrives about 17 ps earlier than in the release, and repair after the tree
made up for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 grade
     - Chain trimmed
   * - register clock skew, SS (sign-off)
     - 35.1 ps
     - 15.8 ps
   * - port-register skew, SS (sign-off)
     - 23.4 ps
     - 7.9 ps
   * - setup, func, SS (sign-off)
     - +82.9 ps
     - +91.2 ps
   * - hold, func, FF (sign-off)
     - +9.7 ps
     - +9.7 ps
   * - register spread, SS, tree stage (flow)
     - 37.1 ps
     - 21.3 ps
   * - port skew, SS, tree stage (flow)
     - 24.7 ps
     - 11.7 ps
   * - register spread, SS, routed (flow)
     - 33.8 ps
     - 14.7 ps
   * - port skew, SS, routed (flow)
     - 22.2 ps
     - 7.8 ps
   * - setup, SS, routed (flow)
     - 68.1 ps
     - 69.2 ps
   * - SRAM leads, routed, SS and FF (flow)
     - 25.6 to 33.9, 25.4 to 29.2 ps
     - 28.4 to 33.6, 25.1 to 31.3 ps
   * - cells placed
     - 47,807
     - 47,497

The release's sign-off figures are those of Release 1.1, from its recorded
sign-off run. The flow figures are from ``build/900mhz/{cts,route}/metrics.txt``
and ``build/900mhz_tree/{cts,route}/metrics.txt``.

Not checked
-----------

- Only the slack and clocks checks of sign-off ran on ``build/900mhz_tree``.
  Equivalence of the final netlist, DRC, LVS, drop and power were not run. The
  change takes one of the two chain buffers out and leaves the logic as it
  is.
- We did not run the clocks check again on the release's ``build/900mhz``, so
  the before figures for skew come from the release run.
- The chain is trimmed on placement wires only. The route stage's trunk trim
  still moves the lookup registers without looking at them. In our build it
  moved them 13 ps earlier than the tree stage did (251.5 to 238.2 ps at SS,
  against about 5 ps for the other branches), which here happened to centre
  them.
- The tap loop in ``flow/sram_clocks.tcl`` never applies the trunk and macro
  buffer sizes that it picks. The trunks stay at the last size tried
  (``BUFx16f``) until the route stage sizes them again, in the base as well.
  We left this alone because a correction would change the base.
- ``SRAM_CHAIN_BUFFERS`` is not among the tree stage's stamped settings in the
  Makefile, so changing its value alone does not rerun the tree stage.
- ``build/900mhz`` was not rebuilt. The next ``make grade-900mhz`` rebuilds it
  from the tree stage on, because the script has changed.
