The compact derivative
======================

The compact derivative is the frozen base RTL, synthesized by the base's
script at the base's clock, laid out anew in a die of 171.72 x 114.48 um
(19,658.5 um2, 78.0% of the base's). Its synthesized netlist is the base's
byte for byte (sha256 72661a08...). ``make compact`` builds it in
``build/compact`` from ``flow/settings_compact.mk``, and the plan is in the
Owasco-BTB specification, section Compact derivative.

Trials
------

Both macro plans of the specification were placed with the derivative's
settings and the base's scripts, and the placed cells were routed globally
as the placement report does. Candidate A is the base's way columns with
19.44 um channels, a 15.12 um spine and the C-BTB pair flush with the core
top over channel A (``make compact GRADE_BUILD=build/compact_a
MACRO_PLAN=columns MACRO_BAND_MIN=0 GRID_M5_OFFSET=1.08``). Candidate B is
two rows of macros (``make compact``): the entry macros and the return
buffer along the south edge, the C-BTB pair and the four footprint macros
under the north edge, and the compare and select in the 21.8 um band between
them and in the channels.

Slacks are the flow's own at the slow corner with an ideal clock. Path
causes come from ``make report-paths`` and ``scripts/path_causes.py`` on each
placement, the regions from ``make regions`` and the congestion from the
placement report's global route (``reports/global_route.txt``).

.. list-table::
   :header-rows: 1

   * - Figure, placement
     - Base (194.40 x 129.60 um)
     - A, columns
     - B, two rows
   * - cells, cell area
     - 44,847, 6,636 um2
     - 45,241, 6,646 um2
     - 44,834, 6,594 um2
   * - utilization, cells and macros over the core
     - 50.1%
     - 64.7%
     - 64.4%
   * - worst setup
     - +175.4 ps
     - +145.4 ps
     - +152.8 ps
   * - read-cycle register
     - +260.5 ps
     - +184.6 ps
     - +235.0 ps
   * - SRAM address and enable pins
     - +203.8 ps
     - +195.7 ps
     - +204.2 ps
   * - fill predecode sum
     - +175.4 ps
     - +145.4 ps
     - +152.8 ps
   * - filter compares into the expander
     - +179.6 ps
     - +149.4 ps
     - +165.8 ps
   * - global-route overflow
     - 0
     - 0
     - 0
   * - share of the die above what detailed routing can fill
     - 0.5%
     - 3.2%
     - 1.3%
   * - tightest gcell
     - 119%
     - 119%, channel A at (69.5, 36.5)
     - 118%, middle band under way 2's footprint macro
   * - global-route wire length
     - 528,412 um
     - 548,440 um
     - 518,907 um
   * - densest regions
     - 
     - refill 73.6%, channel B 67.9%
     - middle band 66.0%

Placed density by region (rows after halos, and the standard cells whose
centres lie in the region):

.. list-table::
   :header-rows: 1

   * - A, region
     - Rows (um2)
     - Cells (um2)
     - Density
   * - west strip (with the pocket behind way 0's footprint macro)
     - 2,049.9
     - 1,292.9
     - 63.1%
   * - channel A
     - 1,320.9
     - 667.5
     - 50.5%
   * - spine (with the pockets behind ways 1 and 2)
     - 1,650.1
     - 1,045.1
     - 63.3%
   * - channel B
     - 1,320.9
     - 897.1
     - 67.9%
   * - east strip
     - 1,870.2
     - 1,088.8
     - 58.2%
   * - north band west of the C-BTB pair
     - 467.9
     - 135.7
     - 29.0%
   * - refill, between and under the C-BTB pair
     - 540.7
     - 397.8
     - 73.6%
   * - north band east of the C-BTB pair
     - 1,843.7
     - 1,121.2
     - 60.8%

.. list-table::
   :header-rows: 1

   * - B, region
     - Rows (um2)
     - Cells (um2)
     - Density
   * - west strip, beside the return buffer
     - 631.9
     - 301.7
     - 47.8%
   * - channel A
     - 667.7
     - 374.4
     - 56.1%
   * - spine
     - 476.9
     - 253.0
     - 53.0%
   * - channel B
     - 667.7
     - 376.0
     - 56.3%
   * - east strip
     - 763.1
     - 388.7
     - 50.9%
   * - middle band
     - 3,443.8
     - 2,273.9
     - 66.0%
   * - refill, under and between the C-BTB pair
     - 1,893.8
     - 1,143.4
     - 60.4%
   * - footprint channel A
     - 683.4
     - 325.4
     - 47.6%
   * - footprint channel B
     - 683.4
     - 412.3
     - 60.3%
   * - north-east, under the access and prefetch pins
     - 1,227.2
     - 745.0
     - 60.7%

.. image:: compact_columns_place.png
   :width: 49%
.. image:: compact_rows_place.png
   :width: 49%

Placed density in 4 um bins, A left and B right (``make place-picture``).
In A the refill logic is packed into the 28 um gap between the C-BTB macros
with no band below them, as review finding C2 predicted, and the footprint
path fills the north-east band over ways 2 and 3. In B the band between the
macro rows carries the merge, return stack and update path, and the filter
spreads from the north-east corner into it.

.. image:: compact_columns_congestion.png
   :width: 49%
.. image:: compact_rows_congestion.png
   :width: 49%

Global-route usage of the same placements (``make congestion``), A left and
B right. The macros read red because their blockages use M1 to M4.

We chose B. It needs 5.4% less wire, puts under half as much of the die
above the detailed router's reach, keeps every region within the 65% of
finding C1 to a point, and loses less read-cycle slack than A (25 ps against
76 ps below the base), although the footprint macros of channel A stand
28.4 um east of their entry macros' channel. A packs the refill at 73.6%
and channel B at 67.9%. No third plan was tried, because B met every figure of
the trial with margin and its region table had no region above about 65%.

First route
-----------

The first layout of B (the placement of the trial above with the footprint
macros abutted back to back, and the base's M5 strap offset) routed with two
violations, both between macros that touched::

    violation type: Metal Spacing
        srcs: inst:u_cbtb_slot1\/u_macro inst:u_way0_footprint\/u_macro
        bbox = (63.7000, 90.7200) - (63.7200, 111.1200) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_way1_footprint\/u_macro inst:u_way2_footprint\/u_macro
        bbox = (99.8360, 69.1200) - (99.9000, 111.1200) on Layer M4

The macros' M4 edges were 20 and 64 nm apart. Macros that stand back to back
now keep one 2.16 um grid step apart. The same floorplan also left 110 M5
straps without a via to the supply bars of way 0's entry and footprint
macros, because a strap fell on their west edges. The M5 offset moved three
tracks east (1.224 um), which clears every macro edge by at least 0.13 um.

The tree of that first layout put the entry macros and the return buffer,
which stand beside the root, up to 57.2 ps ahead of their registers at the
slow corner against the 20 to 40 ps of the plan, because their trunks are
short. BUFx2 and BUFx3 were added to the trunk and macro buffer choices of
the derivative. The second layout routed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - router violations
     - 2
     - 0
   * - SRAM clock lead at the tree, slow corner
     - 32.3 to 57.2 ps
     - 20.8 to 43.8 ps
   * - SRAM clock lead after routing, slow and fast corners
     - not reached
     - 23.6 to 41.5 ps
   * - register clock spread, port-register skew at the tree (flow)
     - 20.5 and 10.8 ps
     - 20.4 and 11.2 ps
   * - SRAM address and enable pins, after routing (flow)
     - not reached
     - +122.9 ps
   * - read-cycle register, after routing (flow)
     - not reached
     - +215.8 ps
   * - cells, cell area, routed
     - not reached
     - 47,533, 6,788 um2
   * - routed signal wire
     - not reached
     - 419,284 um

After routing, C-BTB slot 0 still leads its registers by 41.5 ps at the slow
corner, 1.5 ps outside the plan's window. The SRAM address and enable pins
keep 122.9 ps, less than the 150 ps that the base keeps for the write-slot
change. The derivative takes no late change, so that margin is not needed.

Worst paths of the routed layout by cause (flow timing, extracted wires,
slow corner; ``make report-paths GRADE=compact PATHS_FROM=build/compact/final``):

.. list-table::
   :header-rows: 1

   * - Cause
     - Worst (ps)
     - Endpoints
   * - fill predecode sum
     - +67.1
     - 528
   * - other register paths
     - +86.2
     - 10,101
   * - region filter compares
     - +102.5
     - 2,966
   * - read cycle (SRAM outputs)
     - +215.8
     - 76
   * - SRAM inputs
     - +477.8
     - 648
   * - input ports
     - +225.6
     - 639
   * - output ports
     - +213.4
     - 144

Sign-off
--------

The first whole sign-off of the second layout (``signoff run
signoff/owasco_btb_compact.toml -j 8``, on d5e0bd4's settings) passed 28
checks and failed only ``record``, because ``runs/signoff.csv`` had no row
for the derivative yet::

    PASS  ir           2 of 2 items passed, 633 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  drc          3 of 3 items passed, 631 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL owasco_btb-compact (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.1
     - Compact, first sign-off
   * - setup, func, SS
     - +102.7 ps
     - +86.4 ps
   * - hold, FF
     - +9.4 ps
     - +9.8 ps
   * - register clock skew, port-register skew, SS
     - 19.3 and 11.4 ps
     - 17.9 and 8.8 ps
   * - static drop VSS, VDD
     - 2.43%, 2.07%
     - 1.46% (return buffer), 1.21% (C-BTB slot 1)
   * - power, workload, typical corner
     - 59.65 mW
     - 59.54 mW
   * - cells placed
     - 47,469
     - 47,533
   * - signal wire
     - 423,475 um
     - 418,465 um

``make checks-compact`` then passed 7 of 7: scan shift through all 8
chains, the four-state reset run, utilization 66.0% in its own band (57 to
70%), SLVT 1.1%, 95.2% of flops gated, idle power 9.6% at 800 MHz, and
latencies 4 and 2. The utilization check fails on the base's band, as
finding C4 asks::

    FAIL check-utilization 66.0% (floorplan target 60%, held 40..60%; cells 6788, taps 103, macros 5287 of 18441 um2 core) outside the band

The floorplan check passes with the derivative's plan, every macro pin edge
facing rows, and fails when way 1's footprint macro is turned to MY
(``tests/cases/floorplan/blind_macro.tcl``)::

    FAIL macro_orientation: u_way1_footprint/u_macro MY, pin edge toward its logic needs R0
    FAIL macro_pin_edges: 10 of 11 pin edges face rows; blind: 1 {u_way1_footprint/u_macro (0%)}

The grid is the 900 MHz grade's (M8 at 10.8 um), and the worst drop of
1.46% leaves the chip about 1.0% of the supply, within the aim of 2.0%. No
trade of routing or timing was seen against the base's grid, which was not
tried on the derivative.

Not checked here: the derivative was laid out at one placement seed and one
thread count (8), and the DRC coverage is in the DRC coverage record.
