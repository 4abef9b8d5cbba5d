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
