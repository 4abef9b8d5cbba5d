Release 1.3
===========

A clean clone at 0f3fa95 ran ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` in 103 minutes (6,195 s), with DRC draws of the compact
derivative and the grade running beside it on 9 threads. It built the base,
the ECO revision, the 900 MHz grade and the compact derivative to GDS and
views, and gave::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed 8 of 8 on the base, the ECO revision and the
derivative and 9 of 9 on the grade (``check-clock-root`` is new in each),
``make equiv-eco`` passed, and the four hand-off sets were built. The record
check wrote every design's figures to ``signoff.csv`` as new rows, since all
four layouts changed.

A first run at a8adbd1 was stopped after the ECO revision's ``frozen`` check
failed on the except list of release 1.2::

    FAIL  frozen       8 of 10 items passed, 298 s
            fail placement: 33 changes: _44807_ (removed), _52519_ (was 145.098 83.16 R0, is 145.044 83.16 R0), ...
            fail listed: 105 frozen.except names that match no change: _43777_, _43827_, ...

The list is written by ``scripts/eco_except.py`` from the change stage's
record, which had not been run again on the new base. Written again (42
names), the check passed alone on the same layout and in this run::

    PASS  frozen       10 of 10 items passed
            note: placement: frozen.except allows 34 changes
            note: clock_tree: frozen.except allows 8 changes

The layouts of the two runs are the same by checksum (base GDS 8ad10f2f, ECO
revision 4bc8ec5a, grade a8a2821d, compact 494e63dc).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - 900 MHz grade
     - Compact
   * - setup, func, SS
     - +95.2 ps
     - +36.0 ps
     - +90.6 ps
     - +120.7 ps
   * - hold, FF
     - +9.5 ps
     - +9.8 ps
     - +6.0 ps
     - +9.7 ps
   * - register clock skew, SS
     - 15.6 ps
     - 16.0 ps
     - 19.0 ps
     - 16.0 ps
   * - port-register skew, SS
     - 8.9 ps
     - 9.3 ps
     - 9.0 ps
     - 8.7 ps
   * - insertion, SS
     - 238.0 ps
     - 238.4 ps
     - 228.0 ps
     - 219.6 ps
   * - static drop, VSS and VDD
     - 1.46%, 1.06%
     - 1.45%, 1.06%
     - 1.63%, 1.19%
     - 1.46%, 1.21%
   * - power, workload, typical corner
     - 59.55 mW
     - 59.63 mW
     - 67.10 mW
     - 59.63 mW
   * - cell area, routed
     - 6,815.1 um2
     - 6,851.2 um2
     - 6,909.4 um2
     - 6,781.4 um2
   * - signal wire
     - 419,166 um
     - 422,406 um
     - 450,265 um
     - 413,208 um
   * - cells placed
     - 47,768
     - 48,103
     - 48,219
     - 47,994
   * - idle power share (own check)
     - 9.1%
     - 9.1%
     - 9.9%
     - 10.2%

Excerpts::

    base  PASS  ir  drop/VSS 1.4554 % (at most 2.5), 10.2 mV at u_return_buffer/u_macro (6.34, 22.944)
                    drop/VDD 1.0603 % (at most 2.5), 7.42 mV at u_cbtb_slot0/u_macro (41.624, 116.64)
    base  PASS  check-clock-root root clk_root_buffer (BUFx16f_ASAP7_75t_L), 4 unit gates, limit 5.0 um
    eco   PASS  goals  eco_cells_changed 369 (at most 474)
    eco   PASS  slack  setup/func/SS 0.035963 ns (at least 0), u_footprint/u_region_filter/taken_q[1]$_DFF_P_/QN to u_footprint/u_expander/queue_base_q[0][39]$_DFFE_PP_/D
    eco   read cycle: worst SRAM input 497.6 ps at u_way3_entry/u_macro/ce_in,
                      worst read register 206.4 ps (150 and 100 ps kept for the write slot)

The base keeps 497.8 ps on its worst SRAM input and 207.1 ps on the
read-cycle register (``scripts/read_cycle_table.py``), above the 150 and
100 ps that the plan keeps for the write slot. The grade's hold at the fast
corner is +6.0 ps, its least margin.

What changed since release 1.2 is recorded in ``unit_gates_root.rst`` (the
unit gates at the root, the ECO stage on the new base), ``ir_grid.rst`` (M8
at 10.8 um) and ``refill_pocket.rst``.

Not in this run
---------------

DRC draws are outside ``make signoff``; their state on these layouts is in
``drc_coverage.rst``.
