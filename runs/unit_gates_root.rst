Unit clock gates at the root
============================

The specification puts the four unit clock gates (``u_cg_lookup``,
``u_cg_update``, ``u_cg_footprint``, ``u_cg_config``) beside the clock root,
because the core idles with its clock running and the trunk from the root to
a distant gate is power spent in every idle core. In every design of release
1.2 they stood 56 to 150 um from the root and three of the four hung on leaf
buffers of the tree. This record covers the cause, the change, what it did
to each design, and the late-change stage that the change upset.

Cause
-----

We read the gates' places and drivers in each stage database of the base and
then stepped through the tree stage with the gates printed after every
command (a copy of flow/cts.tcl, not committed). The tree step put the gates
in the spine above the clk pin (x 101.14 um, y 2.70 to 4.32 um), legalization
kept them there, and ``clock_tree_synthesis`` moved them: the lookup gate to
x 54.3, y 63.5 um, the others to 48 to 88 um from the pin, each driven by a
leaf buffer. Repair, legalization, routing and the ECO stage moved nothing
after that. The router's tree builder takes the cells placed by hand as its
own to size, move and rebuild unless they are marked don't-touch, and it
balances a gated branch by the depth at which it hangs the gate. With the
gates marked and held at the root, it hung the footprint gate (4,020
registers) on the root buffer at 50 ps and the lookup, update and
configuration gates deeper, at 81, 122 and 185 ps, because their branches
are shorter.

Change
------

``flow/cts.tcl`` places a root buffer of its own (BUFx16f) in the first row
above the clk pin and the four gates in a column beside it, and marks all
five don't-touch before the tree is built. ``flow/unit_gates.tcl`` then:

- takes out the buffer that the tree builder puts on the clk pin's net ahead
  of that root buffer, which drives nothing else;
- moves each gate's clock pin onto the root buffer's net and removes the tree
  buffers that drove only the gate;
- builds the delay that the gate skipped as a chain of buffers beside it,
  between the gate and its branch, and trims the chain until the branch's
  registers arrive within a few picoseconds of the mean of all registers at
  both corners.

The lookup gate drives the three SRAM trunks through a buffer beside it
(``sram_clock_root``), so that their 100 um of wire does not slow the gate
ahead of the lookup chain. The grade's own lookup delay-chain setting
(``SRAM_CHAIN_BUFFERS``, release 1.2) was judged again: every gate's chain is
now trimmed to the registers' mean in every design, so the setting went.

Chains kept, base (tree step log): lookup BUFx4 (after the SRAM trunks were
hung on it), update BUFx4 x3 and BUFx12f, configuration BUFx4 x5 and BUFx8;
the footprint gate was already on the root net. Grade: lookup BUFx2 and BUFx8,
update BUFx2 and BUFx12f, configuration BUFx4 x3 and BUFx8. Compact: lookup
BUFx12f, update BUFx2 x2 and BUFx8, configuration BUFx4 x4 and BUFx8.

``make check-clock-root`` (in every design's checks) fails when the clk pin's
net drives anything but one buffer, when a unit gate's clock pin is not on
that buffer's output net, or when it stands more than 5.0 um from it (the
specification, section Clocks and modes, derives the distance). On the
release 1.2 base it failed with all four gates 56 to 107 um from the root
buffer and three of them on leaf buffers. It passes on all four designs of
this release. ``make unit-gates`` gives the figures below.

Gates, enables and arrivals
---------------------------

Each cell gives release 1.2 / this release, from ``make unit-gates`` on the
routed databases (wires extracted as the route stage extracts them; release
1.2 layouts rebuilt at 21383eb, this release at a8adbd1). Enable setup is the
clock-gating check at the gate's enable pin at SS, hold the same at FF. The
gate clock and the registers' mean are arrivals at SS, midway between early
and late. The ECO revision's figures match the base's within 3 ps.

Base
~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Distance (um)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Gate clock, SS (ps)
     - Registers' mean, SS (ps)
     - Branch skew, SS (ps)
   * - ``u_cg_lookup``
     - 106.9 / 0.75
     - 823.4 / 806.3
     - 165.4 / 179.2
     - 44.3 / 31.3
     - 259.0 / 231.6
     - 5.4 / 5.3
   * - ``u_cg_update``
     - 56.0 / 1.29
     - 896.1 / 813.4
     - 115.9 / 174.0
     - 134.8 / 31.4
     - 246.8 / 241.4
     - 3.3 / 2.6
   * - ``u_cg_footprint``
     - 94.1 / 1.83
     - 842.6 / 792.8
     - 155.1 / 182.5
     - 83.6 / 31.5
     - 245.8 / 239.4
     - 8.4 / 9.0
   * - ``u_cg_config``
     - 62.8 / 2.37
     - 990.5 / 813.7
     - 65.5 / 169.5
     - 202.8 / 31.5
     - 249.2 / 236.9
     - 1.4 / 1.7

ECO revision
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Distance (um)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Gate clock, SS (ps)
     - Registers' mean, SS (ps)
     - Branch skew, SS (ps)
   * - ``u_cg_lookup``
     - 106.9 / 0.75
     - 822.8 / 806.2
     - 165.6 / 179.2
     - 44.5 / 31.3
     - 259.4 / 231.6
     - 5.4 / 5.3
   * - ``u_cg_update``
     - 56.0 / 1.29
     - 896.1 / 813.2
     - 115.9 / 174.1
     - 135.1 / 31.4
     - 247.3 / 241.4
     - 3.5 / 2.6
   * - ``u_cg_footprint``
     - 94.1 / 1.83
     - 839.9 / 792.5
     - 156.3 / 182.6
     - 83.8 / 31.5
     - 246.1 / 239.9
     - 8.4 / 8.7
   * - ``u_cg_config``
     - 62.8 / 2.37
     - 985.6 / 810.2
     - 67.6 / 171.0
     - 203.2 / 31.5
     - 249.6 / 236.9
     - 1.4 / 1.7

900 MHz grade (1,111 ps)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Distance (um)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Gate clock, SS (ps)
     - Registers' mean, SS (ps)
     - Branch skew, SS (ps)
   * - ``u_cg_lookup``
     - 77.0 / 0.59
     - 658.9 / 648.6
     - 179.1 / 189.2
     - 43.3 / 33.4
     - 238.2 / 222.5
     - 5.2 / 7.7
   * - ``u_cg_update``
     - 131.1 / 1.13
     - 782.7 / 597.0
     - 106.9 / 207.2
     - 125.0 / 33.4
     - 230.0 / 220.0
     - 3.8 / 3.2
   * - ``u_cg_footprint``
     - 89.3 / 1.67
     - 732.2 / 682.1
     - 143.6 / 170.9
     - 72.7 / 34.1
     - 233.5 / 227.8
     - 7.5 / 6.8
   * - ``u_cg_config``
     - 149.8 / 2.21
     - 899.9 / 584.4
     - 57.6 / 213.8
     - 193.1 / 34.3
     - 227.5 / 222.4
     - 0.4 / 0.4

Compact derivative
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Distance (um)
     - Enable setup, SS (ps)
     - Enable hold, FF (ps)
     - Gate clock, SS (ps)
     - Registers' mean, SS (ps)
     - Branch skew, SS (ps)
   * - ``u_cg_lookup``
     - 101.4 / 0.64
     - 806.0 / 812.2
     - 172.2 / 176.6
     - 47.8 / 34.2
     - 277.0 / 214.0
     - 6.5 / 5.9
   * - ``u_cg_update``
     - 57.0 / 1.18
     - 907.4 / 839.2
     - 112.3 / 162.9
     - 157.2 / 34.5
     - 267.3 / 217.0
     - 4.7 / 4.1
   * - ``u_cg_footprint``
     - 59.0 / 1.72
     - 848.9 / 824.5
     - 150.0 / 168.7
     - 98.1 / 34.7
     - 268.3 / 220.6
     - 11.5 / 8.0
   * - ``u_cg_config``
     - 85.8 / 2.26
     - 1006.6 / 825.7
     - 54.0 / 167.9
     - 222.9 / 34.9
     - 267.0 / 222.2
     - 0.6 / 0.7


Every enable keeps at least 584 ps of setup at SS (the grade's configuration
gate, at 1,111 ps) and 162.9 ps of hold at FF. Each enable comes straight
from a flop loaded a cycle ahead, as planned, so the gate's earlier clock
takes up to 315 ps of the enable's setup slack (the grade's configuration
gate, whose clock moved from 193 to 34 ps) and nothing comes near failing.

Tree
----

Route stage, slow corner, release 1.2 / this release:

.. list-table::
   :header-rows: 1

   * - Design
     - Mean insertion (ps)
     - Register spread (ps)
     - Port-register skew (ps)
     - SRAM lead, SS (ps)
     - SRAM lead, FF (ps)
     - Setup (ps)
     - Cells
   * - base
     - 248.8 / 237.2
     - 19.5 / 15.0
     - 11.4 / 8.9
     - 25.9 to 41.5 / 35.8 to 39.8
     - 27.9 to 32.1 / 19.6 to 23.7
     - +74.3 / +81.4
     - 47,469 / 47,768
   * - 900 MHz grade
     - 233.9 / 226.4
     - 14.7 / 19.1
     - 7.8 / 10.2
     - 28.4 to 33.6 / 31.5 to 37.4
     - 25.1 to 31.3 / 13.6 to 20.4
     - +69.2 / +79.9
     - 47,497 / 48,219
   * - compact
     - 269.7 / 219.2
     - 18.3 / 14.8
     - 8.6 / 8.7
     - 30.1 to 41.4 / 30.2 to 37.9
     - 23.5 to 35.3 / 15.1 to 22.2
     - +67.2 / +68.5
     - 47,533 / 47,994

Every branch stays inside the tree's 25 ps target, and the sign-off skews are
in the release 1.3 record. The compact's C-BTB slot 0 clock now leads by
30.2 ps at SS (41.5 ps before), inside the plan's 20 to 40 ps.

The SRAM leads at the fast corner fell from about 30 ps to about 20 ps. The
lookup gate now stands at the root, so the trunks carry 100 um of gated wire
to the macros, and wire delay does not shrink with the corner as the cells
of the register tree do. The fakeram's 50 ps of hold then takes more padding
at its inputs: 2,607 hold cells in the base against 2,258, 2,757 against
2,464 in the grade and 2,724 against 2,618 in the compact. The base's cells
grew by 299 and the grade's by 722, within the planned size. The access
cycle did not lose its margin (release 1.3 record).

Idle power
----------

``make check-idle-split`` on the activity of ``check-idle-power`` (typical
corner, extracted wires, each design at its own clock). The ungated trunk is
every clock cell and net from the clk pin to the unit and port gates, the
free tree every ungated cell and net from the root to the registers that no
gate drives. Release 1.2 / this release:

.. list-table::
   :header-rows: 1

   * - Design
     - Idle (mW)
     - Ungated trunk (uW)
     - of it, to unit gates only (uW)
     - Free tree (uW)
     - Trunk wire to unit gates (um)
     - Trunk wire, all (um)
     - Full load (mW)
     - Idle share
   * - base
     - 0.820 / 0.753
     - 106.8 / 71.0
     - 23.9 / none
     - 332.0 / 287.2
     - 376.1 / 14.2
     - 634.1 / 447.8
     - 8.322 / 8.240
     - 9.9% / 9.1%
   * - ECO revision
     - 0.828 / 0.761
     - 106.9 / 71.0
     - 23.9 / none
     - 333.4 / 288.7
     - 376.1 / 14.2
     - 634.1 / 447.8
     - 8.460 / 8.377
     - 9.8% / 9.1%
   * - 900 MHz grade
     - 0.948 / 0.954
     - 93.8 / 81.5
     - 15.9 / none
     - 414.8 / 445.4
     - 399.5 / 59.3
     - 502.9 / 328.6
     - 9.601 / 9.637
     - 9.9% / 9.9%
   * - compact
     - 0.791 / 0.850
     - 116.5 / 107.5
     - 27.4 / none
     - 294.0 / 331.6
     - 383.4 / 66.4
     - 601.4 / 409.4
     - 8.217 / 8.311
     - 9.6% / 10.2%

The trunk to the unit gates is now the root buffer's own net (14 to 66 um)
and draws no cell of its own in any design. Most of the idle power is the
free clock: the free tree and the 343 registers on it (312 uW in the base)
draw about four fifths. The port gates' trunk grew in the compact (54 to
93 uW), where the tree builder now reaches the port gates from the root over
a longer path, and with a larger free tree its idle share rose from 9.6% to
10.2%, still inside the 15% bar. Each branch's own clock wire is in the
split's table in the check's log.

Port gates
----------

The tree builder moves the four port gates as it moved the unit gates (in the
base the back-end gate stands 85 um in from the east edge). We held them
beside their pins in a trial, with the same don't-touch marking. Their
branches then came out balanced, but the tree buffers that had driven the
unit gates lost the wire back to the root and left 16 registers on the free
clock up to 40 ps early (register spread 31 ps). The router's
``repair_clock_tree`` evened that out to 19.7 ps. The ECO revision built on
that base missed the clock by 71.7 ps at the route stage (next section), so
the release keeps the builder's places for the port gates, and holding them
is open. The trial's tree step is not committed.

Late changes on the new base
----------------------------

The first ECO revision built on the base with its gates at the root missed
the clock by 293 to 415 ps at the route stage, with 1.09 to 1.22% of cells
added or moved, all in the expander queue (``queue_base_q``,
``queue_pending_q``, ``l1i_pf*_addr``), from the region filter's registers.
These paths are deep in both netlists (1,045 ps in the base's synthesis and
1,006 ps in the changed netlist's, with no wire), and the router's netlist
update had spliced the stale-expansion drop behind late nets of the base's
repaired logic: about 45 cells against 33 in either netlist. Release 1.2's
base had happened to take the change at +51.5 ps. Attempts, each on one base
build at the route stage of the ECO revision (setup at SS, cells added or
moved):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup (ps)
     - Changed
   * - release 1.2 flow on the new base
     - -293.2, -414.9
     - 1.09%, 1.22%
   * - base repair keeps the logic (no rebuilt cones)
     - -111.0
     - 0.71%
   * - and the changed netlist placed and repaired first
     - -63.7
     - 0.81%
   * - repair on placement wires after the update, every move
     - -3.1 to +53.9
     - 2.0 to 4.5%
   * - routed repair at higher effort
     - -37.0 to +3.0
     - 1.68 to 1.85%
   * - the router's layout update in place of the netlist update
     - -49.4, +5.4
     - 3.72%, 3.04%
   * - 150 ps of extra setup margin on the queue in the base (flow only)
     - update at -364 (margined)
     - not routed
   * - logic kept, changed netlist repaired first, M8 at 10.8 um (released)
     - +16.8
     - 0.71%

Keeping the base's logic stops the update from meeting rebuilt cones, and
placing and repairing the changed netlist first brings its new cones in with
the sizes and buffers that the base's own cones got. Both went into the flow
(``REPAIR_KEEP_LOGIC``, ``flow/eco_optimize.tcl``). The result still depends
on the base: the same flow gave +16.8 ps on the released base and -71.7 ps
on the trial base with its port gates held. The change is not robust against
the base's layout, and that is recorded as open.
