First placement and the repair margin
=====================================

The first timing-driven placement of the full RTL (``make place``) met the
clock with 51 ps to spare, but the read cycle, from the SRAM clock through a
way's tag compare to a register of the update queue, had only 92 ps. The plan
keeps 100 ps there for the write-slot change, which adds gates to the same
cycle::

    Startpoint: u_way3_entry/u_macro
    Endpoint: u_update_queue/result_stamp[1]$_DFFE_PP_
         1    6.2    9.5  239.8  239.8 v u_way3_entry/u_macro/rd_out[52] (fakeram_256x64)
        24   22.9   59.6   39.1  859.2 v rebuffer3038/Y (BUFx4f_ASAP7_75t_L)
                                  92.3   slack (MET)

Repair stops at zero slack unless it is told otherwise, so every path that
met was left as it was. We set the placement repair to aim 100 ps past the clock
(``PLACE_SETUP_MARGIN`` in ``flow/settings.mk``) and placed the same netlist
again. The RTL moved on in the meantime (d8ab245), so we repeated the pair
there.

.. list-table::
   :header-rows: 1

   * - RTL
     - Margin (ps)
     - WNS (ps)
     - Read cycle (ps)
     - SRAM inputs (ps)
     - Cells
     - Area (um2)
   * - 578f5ab
     - 0
     - 51.0
     - 92.3
     - 539.1
     - 42,557
     - 6,364
   * - 578f5ab
     - 100
     - 157.2
     - 250.2
     - 577.8
     - 43,154
     - 6,410
   * - d8ab245
     - 0
     - 105.0
     - 157.9
     - 452.6
     - 43,005
     - 6,371
   * - d8ab245
     - 100
     - 149.8
     - 195.2
     - 481.3
     - 43,371
     - 6,410

The margin costs under 1% of cells and area and keeps both plan margins with
room. The 578f5ab pair is the RTL as it stood just after that commit, and
compares only with itself.

Layout at d8ab245
-----------------

- Outline 194.40 x 129.60 um, placed utilization 49.1% (cells, taps and
  macros over the core).
- Worst path: region filter ``taken_q[0]`` to the expander's queue base,
  149.8 ps. The worst read-cycle end is ``u_read_select/merge_ubtb_type[0]``
  from ``u_way2_entry``, 195.2 ps. The worst SRAM input is
  ``u_way3_footprint/u_macro/addr_in[0]``, 481.3 ps, far above the 150 ps that
  the plan keeps.
- Global route estimate: no overflow, 16.3% of the tracks in use (M4 24%,
  M6 23%). The tightest spot is at (72, 98) um, in the refill gap between the
  two C-BTB macros under the fill pins, at 119% of what detailed routing can
  fill, and 2% of the die is above 100%.
- Run times on 8 threads: synthesis 7 s, floorplan 1 s, scan 1 s, placement
  10 s, equivalence 8 s.

The picture shows the logic drawn into the north band and channel A, and the
east strip and the bottom of channel B nearly empty. The fill bus and the
prefetch requests meet over the C-BTB pair, which is where the route estimate
is tightest.

Not yet checked
---------------

Clocks are ideal, so hold and the SRAM clock advance of the plan are not judged
here. Nothing is routed, so there is no DRC count. The congestion figures are
those of the global router alone.
