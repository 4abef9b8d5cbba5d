Late changes on the frozen base
===============================

The ECO revision is the frozen base with both late changes, the write slot
and stale expansions. ``make eco`` applies the patches in ``eco/`` to a copy
of the RTL, model and testbench under ``build/eco/eco``, synthesizes the
copy with the base's script, and brings the result into the database that
``make base-freeze`` copied. The stage (``flow/eco.tcl``) removes the fill,
lets the router's netlist update give registers, macros and ports the
signals of the changed netlist, legalizes the new cells with every base
cell locked, hangs each new flop on the nearest leaf of its clock, routes,
repairs by sizing and buffering, fills again and traces the scan chains.
The figures below are from the base frozen at c40ccd2 and the patches as
released.

First attempts
--------------

- The changed netlist has plain flops where the layout has scan flops. The
  update then took every register for a new one::

      Registers, blocks and cells that pair by name: 0 come, 0 go, 7153 change their kind
      Of 384403 cells 8664 go and 7206 come

  A stage of its own (``flow/eco_target.tcl``) now gives the changed netlist
  the base's scan flops and sizes, stitches its chains in the frozen order,
  and puts a new register behind the base register of its unit with the
  longest shared name. With that, a one-gate trial change made 45 cells
  come and 4 go.
- The first freeze predated the register names that synthesis now gives the
  array words (``runs/rtl_pairing.rst``), so 3,237 registers of the changed
  netlist had no partner in the layout. The base was built again from
  synthesis and frozen again (``make base-freeze REFREEZE=1``). The freeze
  compares checksums, so the GDS is now streamed without time stamps.
- The update itself moves a base cell that it rebuilds under its old name,
  off the site grid, and the locked legalization then failed its placement
  check (DPL-0006 on ``_43232_``). Such cells are now legalized with the new
  ones and counted as moved.
- Repair aimed at the clock alone left the changed write-back path at 0.4 ps
  in the flow's own timing, through the new cones' small gates. Repair now
  aims 50 ps past the clock, as routing does in the base, and the path ends
  at 49.8 ps with 89 base cells resized in place.
- One new flop of the compare stage was hung on a net of the free clock that
  also feeds buffers higher in the tree, and its clock came 45 ps ahead of
  the mean. The register clock spread went from 19.5 to 56.6 ps at the slow
  corner. A leaf is now a net that drives flop clock pins alone, and the
  spread is 19.6 ps, against 19.5 ps in the base.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - base cells without fill (taps included)
     - 51,751
   * - cells added
     - 413
   * - cells removed
     - 96
   * - base cells moved
     - 10
   * - base cells resized in place
     - 84
   * - added and moved, share of the base
     - 0.82% (limit 1%)
   * - new flops
     - 8, all in the expander, 4 on leaves of the free clock and 4 on
       leaves of the footprint clock
   * - nets rerouted
     - 1,116
   * - router violations after the change
     - 0

Most of the added cells are not new function. The netlist update rebuilds
every cone whose function changed, from the changed netlist's own gates,
and keeps only the cells whose function it can prove equal. The write-back
drop at 5 sits early in the update queue's insertion logic, so the insertion
cones of the queue's payload came anew. A hand count of the new function is
about 30 cells.

The eight new flops join chains 2, 3 and 5 behind the expander's own
registers, so the chains hold 7,161 flops in all.

Timing before and after
-----------------------

The sign-off run ``--only`` the logic, layout and timing checks on the first
ECO layout (``build/signoff/eco_layout1``) passed 17 checks, among them
``frozen``, ``equiv``, ``rtl``, ``slack`` and ``electrical``. The ECO column
below is from ``frozen``, ``equiv`` and ``slack`` on the layout with the leaf
fix (``build/signoff/eco_frozen3``), and the base column from the same
checks on the rebuilt base (``build/signoff/diag_slack_names``). The read-cycle rows come from
``scripts/read_cycle_table.py`` on each run's slow-corner timing.

.. list-table::
   :header-rows: 1

   * - Path, slow corner unless named
     - Base (ps)
     - ECO (ps)
   * - worst setup, functional mode
     - 102.7
     - 63.9
   * - worst hold, fast corner
     - 9.4
     - 9.1
   * - ``fetch_req_ready`` register input
     - 790.2 (from reset)
     - 115.0 (from the queue head)
   * - worst SRAM address or enable pin
     - 398.3
     - 396.4
   * - worst read-cycle register
     - 285.7
     - 285.6

The write slot does not touch the read cycle, since a forced slot reaches
the arrays through the base's own select (Owasco-BTB specification, Late
changes). Its new path runs from the update queue's head and count to the
ready register at the west edge and meets the clock by 115.0 ps. The worst
setup path of the revision runs from the region filter into the pending
lines of the expansion queue, which the stale-expansion change rebuilt, at
63.9 ps.

Equivalence
-----------

``make equiv-eco`` proves the final netlist of the revision equal to the
patched RTL with the checker, scan held off. On a bad input, the final
netlist of a trial change against the unpatched RTL, the same target gave
no proof (exit 2) and failed.

Not checked here
----------------

The function checks (bench, coverage, mutants, gate simulation), power, IR
drop and the decks ran in the whole sign-off of the revision, which is
recorded with the release in ``runs/release.rst``.
