Hold cells by cause
===================

Release 1.4 carried 2,607 hold cells in the base, 2,757 in the 900 MHz grade
and 2,724 in the compact derivative, about 5.5% of the placed cells, and 942
to 1,100 of them stood in the refill pocket between the C-BTB macros, which
peaked at 100% density. Release 1.5 builds every layout again from the same
synthesized netlist with the padding taken back at its causes.

Where the padding was
---------------------

``make hold-cells`` (``flow/report_hold_cells.tcl``) charges each cell named
``hold<N>`` by hold repair to the worst hold path through it at the fast
corner, on the layout's own extracted views with the layout's constraints
(``scan_en`` free, so shift paths are timed). For each class it gives the
cells and endpoints and the medians of: the capture clock's late arrival
less the launch clock's early one (for a port, less the reference of the
input delays), the library hold, the need (hold requirement with the 10 ps
uncertainty and the reconvergence credit, plus that clock difference), the
path's own delay without hold cells, the padding, the slack, and the count of
cells whose path has more slack than all of its padding. It fails on a
missing layout, corner or section (seen with a folder that holds no layout
and with the corner ``typical``).

On the release 1.4 base (``8ad10f2f``) at the fast corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Clock (ps)
     - Need (ps)
     - Own (ps)
     - Padding (ps)
     - Slack (ps)
     - Slack above padding
   * - port ``l1i_fill``
     - 939
     - 441
     - 17.9
     - 33.9
     - 12.5
     - 46.8
     - 25.6
     - 1
   * - other port inputs (fetch, back end, access, credits, scan in, reset)
     - 286
     - 170
     - 14.5 to 19.1
     - 30 to 35
     - 15 to 37
     - 21 to 46
     - 20 to 28
     - 16
   * - scan shift
     - 989
     - 849
     - 22.5
     - 32.1
     - 36.2
     - 28.1
     - 31.0
     - 738
   * - register to register
     - 173
     - 159
     - 23.4
     - 35.0
     - 54.7
     - 12.6
     - 36.4
     - 169
   * - SRAM inputs (nine macros, 136 of them on the C-BTB pair)
     - 173
     - 169
     - -5.3 to 0.5
     - 51 to 57
     - 50 to 82
     - 12 to 76
     - 30 to 88
     - 66
   * - output ports
     - 47
     - 47
     - 24.2
     - 30.6
     - 57.7
     - 15.4
     - 42.6
     - 47

The grade had 980 cells on port inputs (853 on the fill bus), 1,483 on
scan shift, 99 register to register and 188 at SRAM inputs; the compact
derivative 1,132, 1,334, 107 and 150.

Three things stand out. The median padded path had 25 to 40 ps of hold slack
where the repair aimed at 10 ps past the uncertainty, and 1,040 of the
base's cells sat on paths whose slack exceeded all their padding: the cells
were placed on estimated wires before routing and stayed when the extracted
wires no longer needed them. The port registers were clocked 18 to 26 ps
after the reference of the input delays at the fast corner, so every one of
the 441 fill inputs took two or three cells. And the SRAM clocks led their
launching registers by only 20 ps at the fast corner.

Causes and fixes
----------------

Repair margins
~~~~~~~~~~~~~~

Hold repair ran three times, at the tree on placement wires, on global
routes, and on extracted wires after detailed routing, each aiming 10 ps past
the 10 ps uncertainty. ``make hold-correlation`` reads the same layout with
the flow's extraction and with a sign-off run's parasitics in one session
and compares the hold slack of every endpoint within 20 ps of the worst. On
the release 1.4 layouts:

.. list-table::
   :header-rows: 1

   * - Design
     - Corner
     - Endpoints
     - Flow worst (ps)
     - Sign-off worst (ps)
     - Mean difference (ps)
     - 99th percentile (ps)
     - Largest (ps)
   * - base
     - FF
     - 6,892
     - 8.85
     - 9.60
     - 0.45
     - 1.50
     - 3.32
   * - base
     - SS
     - 2,904
     - 28.79
     - 29.98
     - 0.75
     - 2.06
     - 3.46
   * - 900 MHz grade
     - FF
     - 6,482
     - 6.28
     - 5.91
     - 0.40
     - 1.89
     - 4.00
   * - 900 MHz grade
     - SS
     - 2,454
     - 28.47
     - 28.67
     - 0.83
     - 2.34
     - 7.45
   * - compact
     - FF
     - 7,204
     - 10.12
     - 9.68
     - 0.52
     - 1.64
     - 3.07
   * - compact
     - SS
     - 978
     - 21.70
     - 22.53
     - 0.55
     - 2.05
     - 3.55

The difference is flow minus sign-off, so the flow reads at most 4.0 ps more
at FF, where hold binds. The routed repair now aims 5 ps past the
uncertainty (``ROUTED_HOLD_MARGIN``), and the two repairs before routing pad
only paths 10 ps short or worse (``HOLD_MARGIN`` = -10), leaving the rest to
the extracted wires. This alone took the base from 2,607 to 1,091 cells at
the route stage (attempt A below).

SRAM clocks
~~~~~~~~~~~

The lead is now set at the fast corner, where the fakeram's 50 ps hold
binds, and derived in the plan (section Clocks and modes): the shortest
launch at FF was 41.7 ps, so a lead of 36.7 ps leaves every pin unpadded and
31.4 ps all but 1%. ``SRAM_CLOCK_LEAD`` is 32 ps at FF; 38 ps was tried and
the C-BTB trunk reached only 25 ps with its largest buffers. The SRAM
inputs are also kept out of the two repairs before routing, because the
route step sizes the macro clock buffers again on extracted wires: in the
grade the macro clocks read 10 to 20 ps later at FF on placement wires, and
171 of its 245 SRAM hold cells were left on paths with more slack than their
padding.

Port inputs
~~~~~~~~~~~

Each port gate's clock input is moved up its trunk and a chain is built
behind the gate, so that its registers arrive ahead of the mean of all
registers (``flow/port_gates.tcl``, plan section Port registers ahead of the
mean). Sign-off holds every register on a port path within 5% of the period
of that mean (62.5 ps, 55.6 ps in the grade), and that window, at the slow
corner, sets how far the port registers can go:

- A target of 25 ps for a gate's mean at both corners left the fill
  registers 13 ps behind the reference at FF, since the trim split the
  difference between corners (attempt B).
- 30 and then 40 ps at FF alone cleared the fill bus (D: 1 cell left on it),
  but put the port registers 80 ps ahead at SS (``port_skew_slow_ps`` 79.6).
- 52 and 34 ps at the two corners (E) held the base at 57.7 ps; its sign-off
  passed every check but the record of the last release's figures, with
  port skew 56.4 ps, but hold was +0.8 ps, on ``fetch_req_addr`` (below).
  The grade (69.9 ps) and compact derivative (75.6 ps) were outside.
- A target at SS alone for the gate's mean (F, 45 ps) still let the
  access registers of the grade out (57.6 ps against 55.6 ps), since a
  gate's registers spread up to 13 ps below their mean.
- A target for each gate's earliest register (H, 50 ps, 43 in the grade)
  still ended the grade's fill and access registers at 56.6 ps: once
  extracted, the long trunks from the root to the north gates came out
  13.6 ps faster than estimated in the tree step.
- I, the release's setting: the earliest register 44 ps ahead at SS (37 ps
  in the grade), which leaves 13.6 ps of the window for that move and 5 ps
  more. Route-stage port skew 42.9, 46.6 and 55.0 ps in the base, grade and
  compact derivative; about 27, 23 and 23 ps at FF.

Routed margin, again
~~~~~~~~~~~~~~~~~~~~

At 5 ps the base's sign-off (E) read +0.8 ps of hold on ``fetch_req_addr``
where the flow held 5 ps. Sign-off picks the register that the input delays
count from over three corners and the flow over two, and with the port
registers ahead of the mean that choice moved the port paths by about
4 ps. The routed repair now aims 8 ps past the uncertainty: the same base
with that margin (G) signed off at +4.6 ps of hold at FF and +82.1 ps of
setup, with port skew 53.5 ps against the flow's 54.5 ps.

Scan shift
~~~~~~~~~~

Chains were stitched by place alone, so a chain stepped between registers
under different unit or port gates or the free clock, 20 to 35 ps apart at
FF. Within each stripe the registers are now taken group by group, under the
topmost clock gate above each, five or six groups a chain. Scan-shift padding
fell from 361 cells to 14 in the base at the route stage.

Attempts
--------

All on the base at the route stage (setup at SS, hold at FF, the flow's own
extraction). Each was built from placement with 8 threads, about two
minutes; port skew is the flow's own figure at SS, about 1 ps above
sign-off's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold cells
     - Ports / scan / reg-reg / SRAM
     - Setup (ps)
     - Hold (ps)
     - Port skew SS (ps)
   * - release 1.4
     - as released
     - 2,607
     - 1,225 / 989 / 173 / 173
     - 81.4
     - 10.1
     - 8.9
   * - A
     - margins -10 before routing, 5 routed
     - 1,091
     - 604 / 363 / 3 / 121
     - 67.6
     - 5.1
     - not read
   * - B
     - A, SRAM lead 38 ps at FF, port target 25 ps at both corners
     - 1,391
     - 944 / 395 / 28 / 24
     - 73.5
     - 5.0
     - not read
   * - C
     - A, SRAM lead 32 ps, port target 30 ps at FF
     - 871
     - 449 / 361 / 58 / 3
     - 70.5
     - 4.7
     - not read
   * - D
     - C, port target 40 ps at FF, scan by clock group, SRAM inputs
       repaired only on extracted wires
     - 245
     - 68 / 14 / 163 / 0
     - 60.8
     - 5.1
     - 79.6 (outside 62.5)
   * - E
     - D, port targets 52 and 34 ps at SS and FF
     - 464
     - 346 / 12 / 106 / 0
     - 52.4
     - 4.9 (sign-off +0.8)
     - 57.7
   * - F
     - E, port target 45 ps at SS for the gate's mean
     - 579
     - not split
     - 66.7
     - 5.0
     - 54.5
   * - G
     - F, routed margin 8 ps
     - 694
     - 550 / 51 / 93 / 0
     - 66.6
     - 6.8 (sign-off +4.6)
     - 54.5 (sign-off 53.5)
   * - H
     - G, port target 50 ps at SS for the gate's earliest register
     - not counted
     - 
     - 61.6
     - 8.1
     - 55.8 (grade 56.6, outside 55.6)
   * - I
     - H with 44 ps (grade 37 ps)
     - 720
     - 565 / 52 / 103 / 0
     - 76.9
     - 7.9
     - 42.9 (grade 46.6, compact 55.0)
   * - J
     - I, port trunks behind a buffer of their own
     - 700
     - 533 / 52 / 115 / 0
     - 50.4
     - 8.1
     - 49.2 (grade 49.9, compact 53.0)
   * - K
     - J, unit gates trimmed again to the free registers
     - not counted
     - 
     - 50.7
     - 3.2
     - 44.5
   * - L
     - K, routed hold repair down to 25 ps of setup
     - see the tables below
     - 
     - 38.0
     - 8.1
     - 44.5

The grade and the compact derivative were built at each of D to I; at D
the grade had 718 cells and the compact 751, with port skew 69.9 and
75.6 ps at SS. At I the grade's tree, read without the port registers,
spread 44.0 ps at SS and the compact's 33.5 ps, against 19.1 and 14.8 ps in
release 1.4 and the tree's own 25 ps target: its free registers came 30 to
35 ps after the mean. The port gates had been hung straight on tree nets
above their leaves, and the trunk's wire out to the edge slowed every
register below the tap. In J a tap above the leaf drives the gate through a buffer of its own
beside the tap's driver; the grade's tree spread fell back to 18.5 ps, with
port skew 49.9 ps, but the base's was 25.2 ps and the compact's 28.8 ps, now
with the free registers early. The unit gates' chains had been trimmed to
the mean of all registers while the port gates still hung on the free
tree's leaves, so in K they are trimmed again, after the port gates, to
the mean of the free registers: the base's spread fell to 23.5 ps. K left
the base's hold at 3.2 ps against the 8 ps aim (RSZ-0064), on
``fill_addr`` into the refill words, where the predecode sum, the setup
path of the design, also ends and the repair kept 50 ps of setup. In L, the
release's setting, the routed hold repair may take setup down to 25 ps
(``ROUTED_HOLD_SETUP_MARGIN``): hold +8.1 ps, setup +38.0 ps at the route
stage. The tree stage failed once on a misplaced
bracket in the new clock report, and was built again.

Before and after
----------------

Release 1.4 from its run at 68d4976, release 1.5 from the release run at
08f2777 (``runs/release_1_5.rst``). The release was run again at e916d86,
which changed the compact derivative's tree alone: the base, ECO revision
and grade gave the same GDS by checksum, and the compact derivative has a
column of its own. Hold cells by class are ``make
hold-cells`` on each layout at the fast corner; the pocket figures are
``make refill-pocket``; idle share is ``make check-idle-power``; the rest is
sign-off's.

Base
~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 1.5
   * - hold cells
     - 2,607
     - 689
   * - on port inputs / scan shift / register to register / SRAM inputs / other
     - 1,225 / 989 / 173 / 173 / 47
     - 547 / 48 / 94 / 0 / 0
   * - placed cells
     - 47,768
     - 45,345
   * - standard-cell area (um2)
     - 6,815.1
     - 6,593.5
   * - routed utilization
     - 51.4%
     - 50.4%
   * - setup slack, SS (ps)
     - +95.2
     - +95.4
   * - hold slack, worst corner (ps)
     - +9.5
     - +5.3
   * - port-register skew (ps)
     - 8.9
     - 43.9
   * - workload power, typical (mW)
     - 59.55
     - 59.45
   * - idle share of standard-cell power
     - 9.1% (0.753 of 8.240 mW)
     - 10.2% (0.832 of 8.141 mW)
   * - leakage, typical (mW)
     - 1.500
     - 1.513
   * - refill pocket: peak / mean density, hold cells
     - 100.0% / 87.9%, 1042
     - 98.0% / 78.1%, 439

ECO revision
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 1.5
   * - hold cells
     - 2,607
     - 689
   * - on port inputs / scan shift / register to register / SRAM inputs / other
     - 1,225 / 989 / 173 / 173 / 47
     - 547 / 48 / 94 / 0 / 0
   * - placed cells
     - 47,798
     - 45,375
   * - standard-cell area (um2)
     - 6,820.7
     - 6,599.2
   * - routed utilization
     - 51.4%
     - 50.5%
   * - setup slack, SS (ps)
     - +62.6
     - +65.6
   * - hold slack, worst corner (ps)
     - +9.8
     - +5.3
   * - port-register skew (ps)
     - 8.9
     - 44.0
   * - workload power, typical (mW)
     - 59.62
     - 59.52
   * - idle share of standard-cell power
     - 9.1% (0.760 of 8.370 mW)
     - 10.1% (0.837 of 8.267 mW)
   * - leakage, typical (mW)
     - 1.500
     - 1.513
   * - refill pocket: peak / mean density, hold cells
     - 100.0% / 87.9%, 1042
     - 98.0% / 78.2%, 439

900 MHz grade
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 1.5
   * - hold cells
     - 2,757
     - 674
   * - on port inputs / scan shift / register to register / SRAM inputs / other
     - 980 / 1,483 / 99 / 188 / 7
     - 511 / 17 / 34 / 112 / 0
   * - placed cells
     - 48,219
     - 45,812
   * - standard-cell area (um2)
     - 6,909.4
     - 6,658.2
   * - routed utilization
     - 51.8%
     - 50.7%
   * - setup slack, SS (ps)
     - +90.6
     - +63.1
   * - hold slack, worst corner (ps)
     - +6.0
     - +6.1
   * - port-register skew (ps)
     - 9.0
     - 45.8
   * - workload power, typical (mW)
     - 67.10
     - 66.67
   * - idle share of standard-cell power
     - 9.9% (0.954 of 9.637 mW)
     - 9.6% (0.877 of 9.158 mW)
   * - leakage, typical (mW)
     - 1.493
     - 1.493
   * - refill pocket: peak / mean density, hold cells
     - 100.0% / 89.7%, 1024
     - 99.7% / 79.2%, 541

Compact derivative
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Release 1.5 at 08f2777
     - Release 1.5 at e916d86
   * - hold cells
     - 2,724
     - 756
     - 782
   * - on port inputs / scan shift / register to register / SRAM inputs / other
     - 1,132 / 1,334 / 107 / 150 / 1
     - 506 / 54 / 51 / 145 / 0
     - 468 / 55 / 115 / 144 / 0
   * - placed cells
     - 47,994
     - 46,152
     - 45,945
   * - standard-cell area (um2)
     - 6,781.4
     - 6,650.2
     - 6,639.6
   * - routed utilization
     - 66.0%
     - 65.3%
     - 65.2%
   * - setup slack, SS (ps)
     - +120.7
     - +115.1
     - +104.4
   * - hold slack, worst corner (ps)
     - +9.7
     - +6.2
     - +3.3
   * - port-register skew (ps)
     - 8.7
     - 50.2
     - 56.5
   * - workload power, typical (mW)
     - 59.63
     - 59.39
     - 59.39
   * - idle share of standard-cell power
     - 10.2% (0.850 of 8.311 mW)
     - 9.0% (0.729 of 8.067 mW)
     - 9.1% (0.738 of 8.072 mW)
   * - leakage, typical (mW)
     - 1.517
     - 1.482
     - 1.481
   * - refill pocket: peak / mean density, hold cells
     - 100.0% / 95.3%, 1100
     - 100.0% / 88.6%, 601
     - 100.0% / 88.7%, 609

The placed count of every design falls below the plan's estimate of about
48,000; the region filter stays at 48 entries and nothing is padded back.
Setup at sign-off holds in the base, falls 5.6 ps in the compact
derivative and 27.5 ps in the grade, where the routed hold repair may now
take setup down to 25 ps. Idle share rises by one point in the base and the
ECO revision, because the trunks from the tree to the port gates, which run
in idle, are longer and end in a buffer of their own, and falls in the grade
and the compact derivative, whose idle power fell with their padding. Leakage is unchanged within 1%: the SLVT share rose (for example
3.1% to 6.4% in the base) as setup repair worked with less slack to spare.

Not done or not met
-------------------

- The compact derivative's tree, read without the port registers, spread
  28.2 ps at SS at 08f2777 against the tree's own 25 ps target, because its
  lookup and footprint gates hang on the root net with no chain. The free
  tree's own chain and the leaf buffers sized on extracted wires took it to
  17.4 ps at e916d86 (``compact_tree.rst``), at the cost of 26 more hold
  cells (782), 2.9 ps of sign-off hold (+3.3 ps) and 10.7 ps of setup
  (+104.4 ps) in that design.
- The port inputs still take 468 to 547 hold cells, one small buffer on
  most fill inputs, because the slow corner's port window stops the advance
  at about 27 ps at FF.
- Sign-off's hold slack is 3.3 to 6.1 ps, against 6.0 to 9.8 ps in release
  1.4, since the routed repair now aims 8 ps past the uncertainty, not 10.
  In the compact derivative at e916d86 the flow read +7.8 ps at FF where
  sign-off reads +3.3 ps, 4.5 ps apart, which is past the 4.0 ps that the
  correlation on the release 1.4 layouts showed.
- The flow-to-sign-off correlation was measured on the release 1.4 layouts
  and on one base of this release (attempt G), not on every release 1.5
  layout.

