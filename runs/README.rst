Runs
====

Each row is one run of the flow on a committed RTL. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints, their 5% derates
and 35 ps of setup uncertainty, on ideal clocks and estimated wires, so hold
figures before the clock tree mean little. SRAM arcs come from the typical-only
fakeram views with 10% derates, so every slack through a macro is an estimate.
Area is the standard-cell area from the cell LEF, taps included, macros not.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `First placement, no repair margin <first_placement.rst>`_
     - 578f5ab
     - placement
     - 51.0
     - 0
     - 9.4
     - 0
     - not routed
     - 42,557
     - 6,364
   * - `First placement, 100 ps repair margin <first_placement.rst>`_
     - 578f5ab
     - placement
     - 157.2
     - 0
     - 9.3
     - 0
     - not routed
     - 43,154
     - 6,410
   * - `Placement, no repair margin <first_placement.rst>`_
     - d8ab245
     - placement
     - 105.0
     - 0
     - 6.5
     - 0
     - not routed
     - 43,005
     - 6,371
   * - `Placement, 100 ps repair margin <first_placement.rst>`_
     - d8ab245
     - placement
     - 149.8
     - 0
     - 6.5
     - 0
     - not routed
     - 43,371
     - 6,410

Records:

- `first_synthesis.rst`: the first synthesis of the full RTL, which sets the
  cell count for the region filter size.
- `first_placement.rst`: the first placements, and the repair margin that the
  read cycle needed.
- `check_faults.rst`: the flow's own checks on inputs with known faults.

``owasco_btb_place.png`` is the placement of the last row, drawn by
``make picture`` (``flow/picture.tcl``) and reduced to 16 colours.
