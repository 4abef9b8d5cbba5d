Release 1.5
===========

Release 1.5 builds every layout again from the netlist that release 1.4
froze, with the hold padding taken back at its causes (``hold_cells.rst``).
A clean clone at 08f2777 ran ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` once, uninterrupted, in 94.4 minutes, through the hand-off of
all four designs::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 8 passed, 0 failed (base); 8 and 0 (ECO); 9 and 0 (grade); 8 and 0 (compact)
    equiv-eco: PASS                      (both changes, and each alone in eco-each)
    eco    PASS  frozen   10 of 10 items passed
                 note: placement: frozen.except allows 2 changes
                 note: clock_tree: frozen.except allows 8 changes
    handoff-900mhz: build/handoff/900mhz, 16 files, 252M
    handoff-compact: build/handoff/compact, 16 files, 238M

The synthesized netlists are release 1.4's by checksum (the base's, which
the compact derivative shares, 40,226 cells, and the grade's at 1,111 ps,
40,401), and the rtl, equiv and structure checks passed on them, so the
patches' cell names still hold. ``signoff lock`` passed with the locked set unchanged. The
same builds in the working tree, at the same thread count, gave the same GDS
by checksum, so the DRC draws were run there.

Two earlier launches of the release were stopped before their sign-off by
us, not by a failure: one at 046ac82, when the grade's tree was found to
spread 44 ps without its port registers (attempt I), and one at ca47175,
whose ECO except list still named three cells that the final base's change
no longer moves.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Design
     - GDS (sha256)
     - Hold cells
     - Placed cells
     - Setup, SS (ps)
     - Hold, worst (ps)
     - Port skew (ps)
   * - base
     - 856aba2a
     - 689
     - 45,345
     - +95.4
     - +5.3
     - 43.9
   * - ECO revision
     - 7293a099
     - 689
     - 45,375
     - +65.6
     - +5.3
     - 44.0
   * - 900 MHz grade
     - b01d1535
     - 674
     - 45,812
     - +63.1
     - +6.1
     - 45.8
   * - compact derivative
     - 8eceaea8
     - 756
     - 46,152
     - +115.1
     - +6.2
     - 50.2

Worst paths
-----------

Setup at SS and hold at FF, functional mode, from the run's timing reports::

    base     setup  u_footprint/u_region_filter/pointer_q[35] -> u_footprint/u_expander/queue_pending_q[0][11]   +95.4 ps
    base     hold   l1i_access_addr[20] -> u_footprint/u_recorder/access_line_q[20]                            +5.3 ps
    eco      setup  u_footprint/u_expander/epoch_q[0] -> u_footprint/u_expander/l1i_pf0_addr[45]                +65.6 ps
    eco      hold   l1i_access_addr[20] -> u_footprint/u_recorder/access_line_q[20]                            +5.3 ps
    900mhz   setup  u_refill/fill_predecode[198] -> u_refill/refill_slot0_word[19]                             +63.1 ps
    900mhz   hold   l1i_fill_predecode[312] -> u_refill/fill_predecode[312]                                    +6.1 ps
    compact  setup  u_refill/fill_predecode[99] -> u_refill/refill_slot1_word[22]                              +115.1 ps
    compact  hold   u_footprint/u_expander/compare_vector_q[3] -> u_footprint/u_expander/mask_vector_q[3]        +6.2 ps

The worst hold of three designs is now a port input, as the routed repair's
margin for the reference register expects (``hold_cells.rst``, Routed margin,
again). The ECO revision's changed endpoints against the new base are in
``eco_patch.rst``, section On the release 1.5 base: the SRAM address and
enable pins keep 445.7 ps and the read-cycle registers 264.5 ps, against the
150 and 100 ps kept for the write slot.

Figures are in ``signoff.csv`` and the README's targets table. The grade's
setup fell from +90.6 to +63.1 ps and its hold rose from +6.0 to +6.1 ps.

Not run here
------------

The DRC draws beyond each design's release draw, and the compact
derivative's stand-in on its windows never drawn, are in
``drc_coverage.rst``, section Release 1.5, with what finished at landing.
``make port-gates`` and ``make check-idle-split`` were not run on the
release 1.5 layouts, so the port gates' places and their trunks' idle power
in the plan and the integration notes are release 1.4's.
