Spare cells in the base, release 1.6
====================================

The base now carries 57 groups of spare cells, so that a late change can be
made in metal alone (specification, section Spare cells and metal-only
changes). The base was built with ``make final views NUM_CORES=8`` at
cc9c99a and signed off with ``signoff run signoff/owasco_btb.toml -j 4`` on
that layout::

    SIGNOFF PASS owasco_btb-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (``make checks``) passed 9 of 9, the new
``check-spares`` among them::

    PASS check-spares 912 spares in 57 groups at their recorded master and place, farthest site 16.6 um from a group (limit 17 um)

Placement
---------

The place stage put the groups down after its timing-driven global
placement and before repair::

    spare group spare_g56 at 145.80 64.53: fill-in, 18.5 um from the nearest group, clock _07702_
    spares: farthest sampled site 16.4 um from a group
    spares: 8 groups beside the late changes' cones, 48 on the grid, 1 filled in

Every one of the 48 grid points found free rows within a step. The one
fill-in group stands in the channel between the footprint macros of ways 2
and 3, where the grid points on either side had moved onto the macros'
outer rows. The extra groups stand within 3.5 um of the cells they were put
beside, measured on the final layout:

.. list-table::
   :header-rows: 1

   * - Groups
     - Beside
     - Clock
     - Distance (um)
   * - g00 to g03
     - ``u_footprint/u_expander/compare_valid``
     - clk (free)
     - 1.9 to 3.5
   * - g04
     - ``u_footprint/u_expander/mask_base_q[6]``
     - footprint gate
     - 1.2
   * - g05
     - ``u_footprint/u_expander/queue_valid_q[0]``
     - footprint gate
     - 1.8
   * - g06
     - ``_44806_`` (update queue count)
     - update gate
     - 1.1
   * - g07
     - ``u_request_stage/fetch_req_ready``
     - clk (free)
     - 1.5

The chains were stitched again with the 57 spare flops to 901 or 902 flops
each (``make check-floorplan``, ``scan_balance`` and every chain against its
record). The bad inputs fail as they should: a spare NAND2 moved by one site
and the same spare given the next size (``tests/cases/spares``), and the first
flop of chain 0 moved to chain 1 (``tests/cases/floorplan/unbalanced_chains.tcl``,
``FAIL scan_balance: longest and shortest chain differ by 2 flops``). CI runs
all three on the placed base.

Spares by master
----------------

Leakage and idle power are at the typical corner, from the idle run of
``check-idle-power`` on the routed base, read instance by instance. A spare
switches nothing, so its idle power is its leakage, except for the five
spare flops on the free clock, whose clock pins toggle in idle (5.0 uW of
the 5.2 uW of the flops).

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Area (um2)
     - Leakage (uW)
     - Idle (uW)
   * - SDFHx2
     - 57
     - 21.61
     - 0.182
     - 5.190
   * - XOR2x1
     - 57
     - 9.97
     - 0.115
     - 0.115
   * - NOR2x1
     - 114
     - 9.97
     - 0.119
     - 0.119
   * - AOI22x1
     - 57
     - 8.31
     - 0.043
     - 0.043
   * - AOI21x1
     - 57
     - 6.65
     - 0.061
     - 0.061
   * - INVx2
     - 114
     - 6.65
     - 0.119
     - 0.119
   * - BUFx4
     - 57
     - 5.82
     - 0.131
     - 0.131
   * - HB4xp67
     - 57
     - 5.82
     - 0.020
     - 0.020
   * - AND2x2, NAND2x1, OR2x2, OR3x1
     - 57 each
     - 4.99 each
     - 0.364
     - 0.364
   * - TIEHIx1, TIELOx1
     - 57 each
     - 2.49 each
     - 0.000
     - 0.000
   * - total
     - 912
     - 99.73
     - 1.153
     - 6.161

Against release 1.5
-------------------

Release 1.5's figures are from its release run at e916d86, and this
release's from the build and sign-off above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - With spares
   * - placed standard cells
     - 45,345
     - 46,251 (912 spares)
   * - standard-cell area
     - 6,593.5 um2
     - 6,716.3 um2
   * - utilization (``check-utilization``)
     - 50.4%
     - 51.0%
   * - SLVT cells
     - 2,880 (6.4%)
     - 2,136 (4.6%)
   * - standard-cell leakage, typical
     - 95.1 uW
     - 91.9 uW
   * - idle standard-cell power, share of full load
     - 0.832 mW, 10.2%
     - 0.783 mW, 9.5%
   * - hold cells (``make hold-cells``)
     - 689
     - 681
   * - setup / hold at sign-off
     - +95.4 / +5.3 ps
     - +113.3 / +5.9 ps
   * - port-register skew (window 62.5 ps)
     - 43.9 ps
     - 47.8 ps
   * - tree spread without the port registers, routed, SS
     - 23.5 ps
     - 12.5 ps
   * - IR drop VSS / VDD
     - 1.45% / 1.06%
     - 1.45% / 1.06%

Clock tree
----------

The first build with spares, with the release 1.5 tree settings, left a
tree spread of 31.2 ps at routing. The tree builder had hung the footprint
gate on the root net, and on extracted wires the footprint registers came
25 ps after the lookup ones (means 234.9 and 210.1 ps at SS), with no chain
ahead of the footprint gate to delay. The free-tree chain and the leaf
sizing of the compact derivative (``runs/compact_tree.rst``) apply to the
same situation, so the base now takes both. Its spread is 12.5 ps at SS and
12.4 ps at FF, and every gate mean lies within a few ps of the free tree's.

Idle power
----------

``make check-idle-power check-idle-split`` on the base with spares, beside
the split of releases 1.4 and 1.5 (``idle_power_split.rst``):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4 (uW)
     - Release 1.5 (uW)
     - With spares (uW)
   * - ungated trunk
     - 71.0
     - 81.6
     - 64.0
   * - free tree
     - 287.2 (42 buffers)
     - 341.1 (57 buffers)
     - 307.9 (44 buffers)
   * - registers on the free clock
     - 312.0 (343)
     - 312.5 (343)
     - 317.4 (348, five of them spares)
   * - other cells (leakage)
     - 58.0
     - 71.8
     - 68.3
   * - total
     - 753.0
     - 831.7
     - 783.1

The free tree of release 1.5, which drew most of that release's rise, has
13 buffers fewer with the spares (57 to 44), and the trunk to the port
gates has 4 buffers in place of 9. The spare flops on the free clock add
5.0 uW.

Not run here
------------

The DRC draws of this base beyond the sign-off's own draw were not run in
this session, so its share of wire never drawn is not known yet.
