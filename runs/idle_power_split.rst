Idle power by clock part, release 1.2 base
==========================================

The idle-power check gives one figure for each design. The specification puts
the unit clock gates beside the clock root because the trunk that runs in idle
costs power, but in the release 1.2 base they stand 48 to 88 um from the clk
pin. Before that is changed, we split the base's idle and workload power
by clock part, so the change can be judged against these figures.

We ran ``make check-idle-power check-idle-split`` at commit f8daddf on the
final netlist and DEF of the release 1.2 base as the release run built them
(DEF sha256 ``f40cb941...``, the base's DEF in the DRC coverage record).
The split reads the check's own activity and repeats its power analysis at
the typical corner on extracted wires at 1.25 ns. Its totals equal the
check's::

    PASS check-idle-power 9.9% (limit 15%; clock 1.25 ns; standard cells idle 0.820 mW, workload 8.322 mW, typical corner, parasitics extracted, final netlist)

Power by part
-------------

The trunk is every buffer and net from the clk port to the clock pins of the
eight gates. The free tree is every other ungated clock buffer and net. A
gate's own power is its internal and leakage power, and the switching power of
its output net counts with its branch. Wire is the routed length of the parts'
nets, each net counted once in its row.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle (uW)
     - Idle share
     - Workload (uW)
     - Workload share
     - Clock wire (um)
   * - Ungated trunk
     - 18
     - 106.8
     - 13.0%
     - 106.8
     - 1.3%
     - 634.1
   * - of which shared by unit and port gates
     - 2
     - 32.4
     - 4.0%
     - 32.4
     - 0.4%
     - 301.6
   * - of which to unit gates only
     - 6
     - 23.9
     - 2.9%
     - 23.9
     - 0.3%
     - 74.6
   * - of which to port gates only
     - 10
     - 50.5
     - 6.2%
     - 50.5
     - 0.6%
     - 258.0
   * - Free tree
     - 50
     - 332.0
     - 40.5%
     - 332.0
     - 4.0%
     - 1,347.5
   * - Clock gates
     - 8
     - 2.6
     - 0.3%
     - 7.5
     - 0.1%
     -
   * - Gated branches
     - 340
     - 2.4
     - 0.3%
     - 2,283.6
     - 27.4%
     - 10,845.9
   * - Registers on the free clock
     - 343
     - 312.0
     - 38.1%
     - 404.2
     - 4.9%
     -
   * - Registers behind gates
     - 6,810
     - 19.9
     - 2.4%
     - 3,810.6
     - 45.8%
     -
   * - Other cells
     - 39,900
     - 44.1
     - 5.4%
     - 1,377.7
     - 16.6%
     -
   * - Standard cells
     - 47,469
     - 819.9
     - 100%
     - 8,322.5
     - 100%
     -

The trunk to the unit gates holds 376.1 um of wire and the trunk to the port
gates 559.5 um, of which 301.6 um serve both. The clk port net (4.3 um) is
part of the trunk, but the chip's driver pays for it, as in the check.

In idle the free clock sets the figure. The free tree and the 343 registers
that it clocks draw 644.1 uW, 78.6% of the idle power. The whole trunk draws
106.8 uW, and the six buffers that lead to unit gates alone draw 23.9 uW
(2.9%). On these figures the free tree, not the place of the unit gates, holds
most of the idle power.

One free buffer, ``clkbuf_leaf_1_clk`` (BUFx12f), drives nothing and draws
5.0 uW in both runs. Its load was most likely the lookup gate. The SRAM clock
step moves that gate's clock pin up to the root net and rebuilds the skipped
buffers as its delay chain (``lookup_delay_0`` BUFx16f and ``lookup_delay_1``
BUFx12f, the sizes of ``clkbuf_leaf_0_clk`` and ``clkbuf_leaf_1_clk``), but it
leaves the old buffer in place.

Gates and branches
------------------

The distance is the straight line from the clk pin's centre to the gate's
clock pin. Trunk cells are the buffers between the port and the gate. The
path wire counts every trunk net on the gate's way from the port. The own wire
counts only the nets that lead to this gate alone.

.. list-table::
   :header-rows: 1

   * - Gate
     - Distance (um)
     - Trunk cells
     - Own / path wire (um)
     - Registers
     - Branch wire (um)
     - Branch idle / workload (uW)
   * - ``u_cg_lookup``
     - 78.9
     - 1
     - 0 / 123.7
     - 1,282 and 11 macros
     - 2,492.0
     - 0.57 / 890.8
   * - ``u_cg_update``
     - 48.4
     - 4
     - 22.4 / 324.0
     - 878
     - 1,176.9
     - 0.23 / 288.7
   * - ``u_cg_footprint``
     - 88.1
     - 2
     - 0 / 301.6
     - 4,020
     - 6,057.3
     - 1.36 / 1,018.8
   * - ``u_cg_config``
     - 56.8
     - 6
     - 52.2 / 353.8
     - 13
     - 42.7
     - 0.01 / 0.01
   * - ``u_cg_fetch_port``
     - 105.2
     - 5
     - 47.1 / 382.3
     - 45
     - 95.0
     - 0.04 / 34.0
   * - ``u_cg_be_port``
     - 74.0
     - 5
     - 56.9 / 358.4
     - 92
     - 340.0
     - 0.05 / 4.2
   * - ``u_cg_fill_port``
     - 125.7
     - 4
     - 59.4 / 361.0
     - 440
     - 501.0
     - 0.13 / 29.5
   * - ``u_cg_access_port``
     - 122.6
     - 5
     - 61.0 / 396.2
     - 40
     - 141.0
     - 0.05 / 17.5

The lookup gate is one buffer from the port because the SRAM clock step takes
its clock from the root net. The configuration gate's branch draws the same
0.01 uW in both runs because the workload sends no configuration packet.

Checks and what was not run
---------------------------

The split was seen failing on four bad inputs in ``tests/cases/idle_split``,
each for its own reason::

    FAIL check-idle-split - the clock reaches _40889_/A of _40889_ (NAND2x1_ASAP7_75t_L)
    FAIL check-idle-split - gate u_cg_fill_port is not driven from clk through buffers
    FAIL check-idle-split - no instance u_cg_settings/u_icg of CLOCK_GATES_UNIT in the layout; clock gate u_cg_config/u_icg hangs on the free clock and is in neither gate list; 13 of 7164 register and macro clock pins are not reached from clk
    FAIL check-idle-split - clock net _07700_ (branch_u_cg_update) has 1 load and no routed wire

Without the check's output it cannot run, and it refused a netlist other than
the one that the check simulated. The ECO revision, the 900 MHz grade and the
compact derivative were not split, because their release 1.2 layouts were not
at hand. The figures after the unit gates are held at the root are still to
come.

Release 1.4 and 1.5 base
------------------------

The base's idle standard-cell power rose from 0.753 mW (9.1% of the
workload's) in release 1.4 to 0.832 mW (10.2%) in release 1.5. We split both
layouts with ``make check-idle-power check-idle-split`` to find the part that
rose.

- Release 1.4: a work tree at 68d4976 built its base with ``make final views
  NUM_CORES=8``. The GDS sha256 begins ``8ad10f2f``, as in the release run,
  and the DEF's ``68746a928afd``. The checks ran there with that commit's own
  scripts at 4 threads.
- Release 1.5: the base of the release run at e916d86 (GDS sha256
  ``856aba2a``, DEF ``5ae338d78245``). Its final netlist, DEF and database
  were copied into a build folder of our own and checked with the scripts at
  594c3c9 at 4 threads. The check and split scripts are the same at both
  commits.

Both runs gave the release figures again::

    PASS check-idle-power 9.1% (limit 15%; clock 1.25 ns; standard cells idle 0.753 mW, workload 8.240 mW, typical corner, parasitics extracted, final netlist)
    PASS check-idle-power 10.2% (limit 15%; clock 1.25 ns; standard cells idle 0.832 mW, workload 8.141 mW, typical corner, parasitics extracted, final netlist)

Each cell of the table gives release 1.4, then release 1.5. The parts are
those of the first split above, and wire is the routed clock wire of each
part's nets.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle (uW)
     - Workload (uW)
     - Clock wire (um)
   * - Ungated trunk
     - 8 / 10
     - 71.0 / 81.6
     - 71.0 / 81.6
     - 447.8 / 486.5
   * - of which the root buffer
     - 1 / 1
     - 10.4 / 12.4
     - 10.4 / 12.4
     - 14.2 / 43.5
   * - of which to port gates only
     - 7 / 9
     - 60.5 / 69.1
     - 60.5 / 69.1
     - 433.6 / 443.1
   * - Free tree
     - 42 / 57
     - 287.2 / 341.1
     - 287.2 / 341.1
     - 1,277.1 / 1,418.4
   * - Clock gates
     - 8 / 8
     - 2.46 / 2.56
     - 7.3 / 7.4
     -
   * - Unit-gate branches
     - 304 / 268
     - 2.10 / 1.95
     - 2,184.5 / 2,099.3
     - 9,862.4 / 9,901.3
   * - behind ``u_cg_lookup``
     - 81 / 77
     - 0.58 / 0.53
     - 900.7 / 861.5
     - 2,656.6 / 2,640.7
   * - behind ``u_cg_update``
     - 68 / 40
     - 0.33 / 0.28
     - 343.7 / 314.5
     - 1,236.8 / 1,274.9
   * - behind ``u_cg_footprint``
     - 148 / 142
     - 1.17 / 1.12
     - 940.1 / 923.3
     - 5,836.2 / 5,879.0
   * - behind ``u_cg_config``
     - 7 / 9
     - 0.03 / 0.03
     - 0.03 / 0.03
     - 132.7 / 106.7
   * - Port-gate branches
     - 44 / 49
     - 0.26 / 0.28
     - 87.3 / 87.6
     - 1,082.1 / 964.3
   * - behind ``u_cg_fetch_port``
     - 8 / 8
     - 0.04 / 0.04
     - 39.6 / 37.9
     - 131.5 / 78.0
   * - behind ``u_cg_be_port``
     - 8 / 12
     - 0.07 / 0.06
     - 4.9 / 4.6
     - 349.9 / 305.3
   * - behind ``u_cg_fill_port``
     - 23 / 23
     - 0.11 / 0.12
     - 27.7 / 28.5
     - 490.2 / 489.5
   * - behind ``u_cg_access_port``
     - 5 / 6
     - 0.04 / 0.05
     - 15.0 / 16.6
     - 110.5 / 91.6
   * - Registers on the free clock
     - 343 / 343
     - 312.0 / 312.5
     - 416.0 / 415.9
     -
   * - Registers behind gates
     - 6,810 / 6,810
     - 19.9 / 19.8
     - 3,811.8 / 3,813.7
     -
   * - Other cells
     - 40,209 / 37,800
     - 58.0 / 71.8
     - 1,374.9 / 1,294.2
     -
   * - Fill, tap and decap cells
     - 337,231 / 344,692
     - 0 / 0
     - 0 / 0
     -
   * - Standard cells
     - 47,768 / 45,345
     - 753.0 / 831.7
     - 8,240.0 / 8,140.9
     - 12,669.4 / 12,770.6

The free tree holds most of the rise. It draws 53.9 uW more in idle, 68% of
the 78.7 uW, with 15 more buffers and 141 um more wire for the same 343
registers. The trunk adds 10.6 uW (13%) and the other cells 13.8 uW (17%). The
gates, their branches and the registers stay within 0.5 uW of release 1.4 in
idle.

Free tree
~~~~~~~~~

We sorted the free tree's buffers by what they drive, from the split's
per-instance power and the DEF's clock nets.

.. list-table::
   :header-rows: 1

   * - Free tree buffers
     - Cells
     - Idle (uW)
     - Clock wire (um)
   * - Leaves, driving registers
     - 29 / 29
     - 202.4 / 203.5
     - 847.8 / 832.5
   * - Branching, driving two or more buffers
     - 7 / 11
     - 55.5 / 71.3
     - 355.1 / 442.1
   * - Driving one buffer
     - 6 / 17
     - 29.3 / 66.4
     - 74.2 / 143.8

The leaves are the same in number and power. The rise lies in the levels above
them, chiefly in eleven more buffers that each drive one buffer. Twelve of the
seventeen such buffers drive nets of 0.5 to 8.1 um, stacked beside the next
buffer, so they add delay, not reach. A free register now sits 8.4 cells below
the root net on average, against 6.4 in release 1.4, and the whole clock
arrives later::

    release 1.4 route metrics: clock_mean_slow_ps 237.2, clock_mean_fast_ps 144.6
    release 1.5 route metrics: clock_mean_slow_ps 272.1, clock_mean_fast_ps 164.8

The depth comes from the tree builder. Every register is balanced to one
latency, and the free registers are few and spread over the die (114 um from
the root buffer on average in both layouts, Manhattan), so they reach a later
latency through chains of buffers. On the release 1.4 placement the builder
makes a tree 8 to 9 cells deep with a latency of 266.1 to 270.6 ps at SS. On
the release 1.5 placement it makes one 10 to 12 cells deep with 311.7 to 318.3
ps, on about the same wire (11,752 and 11,731 um). The tree step then trims
the unit gates' chains to the free registers' mean, so the gated branches
follow and draw no more than before. The builder's first buffer also moved
from 10.0 to 39.7 um above the root buffer, which lengthens the root net and
costs the root buffer 2.0 uW.

The placement is the only input of the tree builder that changed. The
synthesized netlist and the floorplan are the same by checksum, and the tree
step's script up to the builder and the settings that the builder reads are
the same at 68d4976 and e916d86. The scan stage is not: since release 1.5 the
chains are stitched by clock group within each stripe (run record Hold cells
by cause, section Scan shift), and the placement that follows differs
(legalized HPWL 352,838 um against 346,022 um when the tree step starts). We
ran the tree step of 594c3c9 as far as the tree builder on each release's
placement at 4 threads, and each gave its release's tree again (374 buffers, 9
levels and 266.1 to 270.6 ps; 356 buffers, 12 levels and 311.7 to 318.3 ps).
Which feature of the new placement makes the builder go three levels deeper
was not found.

Trunk and other cells
~~~~~~~~~~~~~~~~~~~~~

The port gates' own trunk buffers (``u_cg_*_port_trunk_buffer``, four BUFx12f)
take the place of leaf buffers and raise the trunk to the port gates from 60.5
to 69.1 uW. The whole trunk rose from 71.0 to 81.6 uW. The 71.0 uW that the
run record Port clock gates as built (section Release 1.5 base) and the
specification (section Clocks and modes) give for release 1.4 includes the
root buffer (10.4 uW), so the like figure for release 1.5 is 81.6 uW, not 69.1
uW, and the trunk accounts for 10.6 uW of the rise.

The other cells draw only leakage in idle, and their leakage rose by 13.8 uW
although there are 2,409 fewer of them. SLVT cells among them rose from 1,472
to 2,880 (20.2 to 39.3 uW), while LVT cells fell from 38,737 to 34,920 (37.8
to 32.5 uW), as hold cells were taken out and others became SLVT. Both
placements hold about 4,700 SLVT cells (4,764 and 4,716). The setup repair of
the tree step sizes every cell for slack and area, and after it release 1.4
had 1,195 SLVT cells and release 1.5 had 2,880, with less setup slack at that
step in release 1.5 (WNS 55.6 against 67.9 ps at SS). Routing brought release
1.4 to 1,472 and left release 1.5 at 2,880. The added SLVT cells lie on
register paths over the whole block. The largest group (985 cells) ends at
footprint registers alone, and 322 lie in the scan enable's fan-out ahead of
the registers (30 in release 1.4). Which paths kept them was not traced.

Not run
~~~~~~~

- The ECO revision, the grade and the compact derivative were not split.
- No release 1.5 base with chains stitched by place alone was built, so the
  scan order as the cause of the deeper tree rests on its being the only
  change ahead of the tree builder.
- The sorting of the free tree, the cell depths, the Vt counts and the scan
  enable tree were read from the split's per-instance reports, the DEFs and
  the stage logs by scripts of our own, which are not committed. The tree
  builder's reruns used a copy of the tree step's script cut after the
  builder, with a report of each clock group's depth and arrival added.
- No sign-off run and no change to any layout.
