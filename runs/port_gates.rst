Port clock gates as built
=========================

Each port's first register sits behind a leaf clock gate enabled by that
port's valid in the same cycle: ``u_cg_fetch_port`` (west),
``u_cg_be_port`` (east), ``u_cg_fill_port`` and ``u_cg_access_port``
(north). The specification placed them beside their ports. The tree step
does put them there, but the tree builder then moves them toward their
registers, and release 1.3 kept the builder's places. The base is frozen in
release 1.4, so we measured where the gates stand in the released layouts
and brought the specification and the integration notes to that.

Method
------

We ran ``make port-gates`` (``flow/report_port_gates.tcl``, commit 691cf82)
on the final databases of the release 1.3 base, 900 MHz grade and compact
derivative. Their GDS checksums are those of the release run (8ad10f2f,
a8a2821d, 494e63dc), and their DEF checksums begin ``68746a928afd``,
``6c4659a2141d`` and ``de1f7bd61148``. The report reads only the final
database, the parasitics of the design's own views and the constraints copy
that the layout was built with, at SS for setup and FF for hold as the flow
times them. It finds the gates by query. A clock gate counts as a port gate
when an input port lies in its enable's fan-in, and in every design exactly
the four listed gates do. The unit gates' enables start at flops.

The trunk idle power comes from ``make check-idle-power check-idle-split``
(scripts at a4c56c5) on the same layouts, each run in a check folder of our
own. The three runs gave the release 1.3 figures again::

    PASS check-idle-power 9.1% (limit 15%; clock 1.25 ns; standard cells idle 0.753 mW, workload 8.240 mW, typical corner, parasitics extracted, final netlist)
    PASS check-idle-power 9.9% (limit 15%; clock 1.111 ns; standard cells idle 0.954 mW, workload 9.637 mW, typical corner, parasitics extracted, final netlist)
    PASS check-idle-power 10.2% (limit 15%; clock 1.25 ns; standard cells idle 0.850 mW, workload 8.311 mW, typical corner, parasitics extracted, final netlist)

The report refuses a split made on another layout. A gate's trunk is every
buffer and net from the clk pin to its clock pin, the root buffer included.
The path power adds each cell on that way whole, and the own power adds only
the cells that lead to no other port gate. Path figures overlap and do not
add up, and the total for the four gates is the split's.

Distances to the edge are taken square to the edge of the gate's valid pin,
from the gate's clock pin. The distance to the registers is Manhattan, to
the mean place of the registers behind the gate. All four gates are
``ICGx4_ASAP7_75t_L`` and drive 45 (fetch), 92 (back end), 440 (fill) and
40 (access) registers in every design.

Where they stand and why
------------------------

``flow/cts.tcl`` places each port gate 3 um inside the edge beside its valid
pin and marks only the root buffer and the unit gates don't-touch. The
router's tree builder takes every other cell as its own. It moved each port
gate to the clustering point of its registers and drove it from a leaf
buffer, at the depth that balances its branch. Each gate now stands within
6.2 um of its registers' mean, except the grade's fetch gate at 18.0 um,
whose 45 registers are spread along the west edge. The gates therefore stand
where the placer put their registers, and those registers are not at the
pins. The back-end packet register (``u_backend/packet_data``,
``packet_kind``) lies 61.7 um in from the east edge in the base, at the
west edge in the grade (171.1 um from the east edge) and 89.3 um in in the
compact derivative. The compact's access registers lie 104 um west of the
access pins.

Moves from the tree step's place (the ``clock gate ... beside`` lines of
each clock tree log) to the final place, Manhattan, in um:

.. list-table::
   :header-rows: 1

   * - Gate
     - Base
     - 900 MHz grade
     - Compact
   * - ``u_cg_fetch_port``
     - 46.7
     - 36.2
     - 24.0
   * - ``u_cg_be_port``
     - 85.2
     - 187.7
     - 108.4
   * - ``u_cg_fill_port``
     - 12.9
     - 14.1
     - 12.6
   * - ``u_cg_access_port``
     - 52.4
     - 42.0
     - 137.1

The 85 um of the back-end gate in the README's open list and in Unit clock
gates at the root (section Port gates) is this move. The gate's clock pin
stands 64.0 um in from the east edge.

Results
-------

Clock at the gate is its clock pin's arrival at SS, midway between early
and late, against the mean of its registers. Trunk power is idle power at
the typical corner, path / own.

Base (800 MHz)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock pin x, y (um)
     - To edge (um)
     - To registers (um)
     - Clock at gate / registers, SS (ps)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Trunk cells, wire (um)
     - Trunk idle (uW)
   * - ``u_cg_fetch_port``
     - 13.67, 53.30
     - 13.7 (west)
     - 1.85
     - 153.9 / 229.1
     - 526.6
     - 59.7
     - 5, 281.7
     - 46.6 / 5.7
   * - ``u_cg_be_port``
     - 130.42, 66.04
     - 64.0 (east)
     - 5.15
     - 152.4 / 234.0
     - 319.4
     - 72.9
     - 5, 325.0
     - 49.7 / 21.8
   * - ``u_cg_fill_port``
     - 61.19, 120.26
     - 9.3 (north)
     - 2.17
     - 133.5 / 231.2
     - 480.8
     - 64.0
     - 4, 281.5
     - 41.0 / 0.0
   * - ``u_cg_access_port``
     - 25.61, 99.20
     - 30.4 (north)
     - 3.28
     - 162.9 / 229.9
     - 490.4
     - 54.2
     - 5, 281.9
     - 43.5 / 2.6

The trunk to the port gates draws 71.0 uW in idle (60.5 uW to the port
gates alone, 10.4 uW in the root buffer shared with the unit gates), 9.4%
of the idle standard-cell power of 0.753 mW.

900 MHz grade (1,111 ps)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock pin x, y (um)
     - To edge (um)
     - To registers (um)
     - Clock at gate / registers, SS (ps)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Trunk cells, wire (um)
     - Trunk idle (uW)
   * - ``u_cg_fetch_port``
     - 19.13, 69.28
     - 19.1 (west)
     - 17.96
     - 155.7 / 229.1
     - 472.8
     - 43.0
     - 5, 308.0
     - 55.1 / 11.2
   * - ``u_cg_be_port``
     - 21.45, 72.52
     - 173.0 (east)
     - 4.87
     - 155.6 / 230.2
     - 189.6
     - 94.6
     - 5, 307.6
     - 55.0 / 11.2
   * - ``u_cg_fill_port``
     - 60.81, 118.64
     - 11.0 (north)
     - 3.49
     - 135.1 / 232.9
     - 407.0
     - 59.4
     - 4, 309.7
     - 49.0 / 5.1
   * - ``u_cg_access_port``
     - 36.84, 98.44
     - 31.2 (north)
     - 1.15
     - 158.2 / 231.7
     - 413.5
     - 49.9
     - 5, 313.8
     - 53.9 / 10.1

The trunk to the port gates draws 81.5 uW in idle (66.2 uW alone, 15.2 uW
shared), 8.5% of 0.954 mW.

Compact derivative
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock pin x, y (um)
     - To edge (um)
     - To registers (um)
     - Clock at gate / registers, SS (ps)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Trunk cells, wire (um)
     - Trunk idle (uW)
   * - ``u_cg_fetch_port``
     - 5.63, 53.08
     - 5.6 (west)
     - 4.06
     - 158.9 / 223.7
     - 570.5
     - 36.7
     - 6, 276.8
     - 55.8 / 20.6
   * - ``u_cg_be_port``
     - 84.84, 39.80
     - 86.9 (east)
     - 4.87
     - 134.8 / 212.8
     - 247.1
     - 100.3
     - 5, 189.3
     - 39.1 / 24.8
   * - ``u_cg_fill_port``
     - 29.23, 107.30
     - 7.2 (north)
     - 6.17
     - 136.0 / 223.5
     - 508.0
     - 48.1
     - 5, 230.5
     - 46.8 / 11.6
   * - ``u_cg_access_port``
     - 34.84, 80.62
     - 33.9 (north)
     - 2.34
     - 159.2 / 224.7
     - 357.6
     - 112.7
     - 6, 228.5
     - 50.5 / 15.3

The trunk to the port gates draws 107.5 uW in idle (93.1 uW alone, 14.3 uW
shared), 12.6% of 0.850 mW.

Every enable's worst setup and hold path starts at its own valid pin. The
gates' clocks arrive 134 to 163 ps at SS, 65 to 98 ps ahead of their
registers, and the enables keep 189.6 ps of setup or more at SS and
36.7 ps of hold or more at FF. The back-end gate has the least setup in
every design, because ``be_valid`` comes in at 52% of the period and the
gate stands at the packet register, farthest in the grade (192 um from the
pin).

Base report lines::

    port gates found 4, listed 4, not listed: none
    gate                       CLK SS  regs SS   CLK FF ENA setup from                 ENA hold from
    u_cg_be_port/u_icg          152.4    234.0     92.6     319.4 be_valid                 72.9 be_valid
    gate                     driver                    cells   wire um   path uW    own uW
    u_cg_be_port/u_icg       clkbuf_leaf_3_clk_root        5     325.0     49.72     21.78

Holding the gates
-----------------

Release 1.3 held the port gates beside their pins in a trial, and the ECO
revision built on that base missed by 71.7 ps at the route stage (Unit
clock gates at the root, section Port gates). That
trial base was not at hand. A later trial base with the port gates held
(don't-touch, 4.5 to 5.6 um from their edges) was, which also carries
150 ps more setup uncertainty on the expander queue and has 48,552 cells
(route setup +26.9 ps). We ran the same split and report on it (DEF
``f21866d75954``). It is not the trial of the 71.7 ps and its flow was not
committed, so its figures only show the direction:

.. list-table::
   :header-rows: 1

   * - Gate
     - To edge, released / held (um)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Trunk wire (um)
   * - ``u_cg_fetch_port``
     - 13.7 / 5.6
     - 526.6 / 528.2
     - 59.7 / 64.4
     - 281.7 / 389.1
   * - ``u_cg_be_port``
     - 64.0 / 4.5
     - 319.4 / 300.5
     - 72.9 / 74.8
     - 325.0 / 289.9
   * - ``u_cg_fill_port``
     - 9.3 / 5.2
     - 480.8 / 489.6
     - 64.0 / 60.0
     - 281.5 / 359.1
   * - ``u_cg_access_port``
     - 30.4 / 4.7
     - 490.4 / 514.6
     - 54.2 / 37.1
     - 281.9 / 362.3

Held at the pins, the gates still hang on leaf buffers (4 to 6 cells from
the clk pin), so their enables gain no setup worth the name, and their
registers stay where they were (the back-end gate 87.3 um from its
registers). The trunk wire to the port gates alone grew from 433.6 to
551.1 um and the whole ungated trunk from 71.0 to 92.6 uW. The idle
standard-cell power was 0.933 mW against 0.753 mW, part of which is the
trial's other change.

Holding the gates beside the ports is left as a change for a later base,
where the packet, request and access registers would have to be held at
their pins as well for the gates to shorten any path.

Release 1.5 base
----------------

``make check-idle-split`` and ``make port-gates`` were run on the release
1.5 base (layout sha256 5ae338d78245, the same at 08f2777 and e916d86), in
the clean clone of the release run at e916d86. In release 1.5 each port
gate hangs from a tree net nearer the root through a trunk buffer of its
own::

    gate                       CLK SS  regs SS   CLK FF ENA setup from                 ENA hold from
    u_cg_access_port/u_icg      149.5    235.5     95.1     398.7 l1i_access_valid        103.7 l1i_access_valid
    u_cg_be_port/u_icg          127.6    229.9     80.5     190.3 be_valid                137.9 be_valid
    u_cg_fetch_port/u_icg       145.1    233.1     91.2     476.0 fetch_req_valid          89.6 fetch_req_valid
    u_cg_fill_port/u_icg        123.9    230.2     77.5     435.3 l1i_fill_valid           92.8 l1i_fill_valid

    part                                 cells      idle uW   share  workload uW   share   wire um
    ungated trunk                           10       81.587    9.8%       81.587    1.0%     486.5
      to port gates only                     9       69.147    8.3%       69.147    0.8%     443.1
    free tree                               57      341.149   41.0%      341.149    4.2%    1418.4
    rest of the block                    44953      404.168   48.6%     5523.901   67.9%
      registers on the free clock          343      312.536   37.6%      415.931    5.1%

Each gate's clock now comes 80 to 112 ps ahead of its registers at SS, and
every enable keeps at least 190.3 ps of setup (``be_valid``) and 89.6 ps of
hold. The trunk to the port gates alone draws 69.1 uW in idle. The 71.0 uW
of release 1.4 counted the root buffer too, and counted so the whole
ungated trunk draws 81.6 uW, 10.6 uW more. The rest of the base's rise in
idle power, from 0.753 to 0.832 mW, is the free tree's, which release 1.5
built three levels deeper (``idle_power_split.rst``, section Release 1.4
and 1.5 base, where both layouts are split side by side). The ECO revision, the grade and the compact
derivative were not measured on their release 1.5 layouts.

Checks of the report
--------------------

The target failed, as it must, on these inputs::

    port-gates: FAIL, no build/ports14/nowhere/owasco_btb.odb
    port-gates: FAIL, build/ports14/checks_900mhz/check-idle-split is not of build/flow/final/owasco_btb.def
    Error: report_port_gates.tcl, 129 couldn't open "build/ports14/bad/split/idle/trunk_port.json": no such file or directory
    Error: report_port_gates.tcl, 219 trunk cell clkbuf_0_clk_root to u_cg_access_port/u_icg has no idle power in the split

A missing report section fails the target too, but no run left one out.

Not run
-------

- The ECO revision was not measured, because its build was being made
  again. Its clock cells keep the base's places (the frozen check of
  release 1.3 covers the clock tree), but its enable slacks were not taken.
- No sign-off run. The slacks are on the flow's extraction of the views,
  not on sign-off's.
- No layout was changed and holding the gates was not tried again.
- The figures were not cross-checked against ``make unit-gates``, which
  reports the unit gates only.
