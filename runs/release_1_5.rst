Release 1.5
===========

Release 1.5 builds every layout again from the netlist that release 1.4
froze, with the hold padding taken back at its causes (``hold_cells.rst``).
A clean clone at e916d86 ran ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` once, uninterrupted, in 99.6 minutes, through the hand-off of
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

An earlier clean clone at 08f2777 had run the same command, also
uninterrupted, in 94.4 minutes, with the same four verdicts and the same
GDS of the base, the ECO revision and the grade. Its compact derivative
spread its tree 28.2 ps without the port registers, over the tree's own
25 ps target, and e916d86 changed only that design's tree
(``compact_tree.rst``), so the release was run again. The base's and the
grade's scripts take neither new option, and their GDS are the first run's
by checksum.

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
     - 66ec3060
     - 782
     - 45,945
     - +104.4
     - +3.3
     - 56.5

Worst paths
-----------

Setup at SS and hold at FF, functional mode, from the run's timing reports::

    base     setup  u_footprint/u_region_filter/pointer_q[35] -> u_footprint/u_expander/queue_pending_q[0][11]   +95.4 ps
    base     hold   l1i_access_addr[20] -> u_footprint/u_recorder/access_line_q[20]                            +5.3 ps
    eco      setup  u_footprint/u_expander/epoch_q[0] -> u_footprint/u_expander/l1i_pf0_addr[45]                +65.6 ps
    eco      hold   l1i_access_addr[20] -> u_footprint/u_recorder/access_line_q[20]                            +5.3 ps
    900mhz   setup  u_refill/fill_predecode[198] -> u_refill/refill_slot0_word[19]                             +63.1 ps
    900mhz   hold   l1i_fill_predecode[312] -> u_refill/fill_predecode[312]                                    +6.1 ps
    compact  setup  u_footprint/u_recorder/head_select_q[0] -> u_update_queue/payload[515]                     +104.4 ps
    compact  hold   l1i_fill_addr[31] -> u_refill/fill_addr[31]                                                 +3.3 ps

The worst hold of every design is now a port input, as the routed repair's
margin for the reference register expects (``hold_cells.rst``, Routed margin,
again). The ECO revision's changed endpoints against the new base are in
``eco_patch.rst``, section On the release 1.5 base: the SRAM address and
enable pins keep 445.7 ps and the read-cycle registers 264.5 ps, against the
150 and 100 ps kept for the write slot.

Figures are in ``signoff.csv`` and the README's targets table. The grade's
setup fell from +90.6 to +63.1 ps and its hold rose from +6.0 to +6.1 ps.
The compact derivative's hold fell from +6.2 ps at 08f2777 to +3.3 ps, on
``l1i_fill_addr`` as in the base, and its setup from +115.1 to +104.4 ps;
its port-register skew rose from 50.2 to 56.5 ps of the 62.5 ps window.

Not run here
------------

The DRC draws beyond each design's release draw, and the compact
derivative's stand-in on its windows never drawn, ran in the working tree
on the same GDS (``drc_coverage.rst``, section Release 1.5): the base and
the ECO revision reach 1.67% never drawn and the grade 1.89%, while the
compact derivative's draws leave 3.25% and its stand-in finished 19 of its
39 windows. ``make port-gates`` and ``make check-idle-split`` were run on
the release 1.5 base only (``port_gates.rst``, section Release 1.5 base).
