Release 1.4
===========

Release 1.4 is the late changes as patches of the frozen netlist
(``eco_patch.rst``) on the release 1.3 base, with the base, the 900 MHz
grade and the compact derivative unchanged. A clean clone at 68d4976 ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. Every design signed off,
the project's own checks passed on each, every equivalence proof passed and
``make eco-each`` built and proved each change alone::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    equiv-eco: PASS                      (both changes, and each alone in eco-each)
    eco    PASS  frozen   10 of 10 items passed
                 note: placement: frozen.except allows 2 changes
                 note: clock_tree: frozen.except allows 8 changes
    eco    PASS  goals    eco_cells_changed 32 (at most 474)

The run then stopped in the hand-off of the ECO revision, whose file list
still named the removed cone-rebuild scripts (``make: *** No rule to make
target 'flow/eco_target.tcl', needed by 'handoff-eco'``). The list was
mended at 851c122 and ``make handoff`` was run again in the same clone
after that commit was pulled. It built all four hand-off sets. The pull also
brought the patches' later port rule (667a783), so the ECO stage ran again
in that clone and gave the same GDS (15a82178). The idle-power result in the
ECO set is the release run's, which the hand-off notes as older than the
rebuilt netlist of the same layout.

Layouts
-------

The base, the grade and the compact derivative rebuilt to the GDS of
release 1.3 (sha256 8ad10f2f, a8a2821d, 494e63dc). The ECO revision's GDS is
15a82178. The same ECO GDS came out of a build at 667a783 (whose only change
to the stage is the port rule of the patches), so the later commit gives the
released layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ECO revision
     - 900 MHz grade
     - compact derivative
   * - setup, SS (ps)
     - +95.2
     - +62.6
     - +90.6
     - +120.7
   * - hold, FF (ps)
     - +9.5
     - +9.8
     - +6.0
     - +9.7
   * - cells
     - 47,768
     - 47,798
     - 48,219
     - 47,994
   * - cells added or moved by the late changes
     -
     - 32 (0.07%)
     -
     -
   * - static drop, VSS
     - 1.46%
     - 1.45%
     - 1.63%
     - 1.46%
   * - idle share (own check)
     - 9.1%
     - 9.1%
     - 9.9%
     - 10.2%
   * - power, workload (mW)
     - 59.55
     - 59.62
     - 67.10
     - 59.64

Changed endpoints
-----------------

The endpoints that the late changes touch, worst slack per group in the
base's and the ECO revision's sign-off (``scripts/changed_paths.py`` on the
two runs' timing facts)::

    endpoints                                 setup SS           hold FF
                                         base      ECO     base      ECO
    fetch ready register                752.3    154.8     23.9     20.8
    back-end ready register             178.9    145.5     21.7     21.7
    update queue valid registers        173.7    173.7     13.7     13.7
    SRAM address and enable pins        497.8    492.1     26.8     26.5
    read-cycle registers                207.1    206.8        -        -
    expander mask stage                 620.8    620.9     12.9     12.9
    expander queue registers            115.6     65.8      9.5     10.2
    prefetch port registers             127.7     62.6     18.7     18.6
    epoch registers                         -    894.8        -     17.9

The write slot reaches the arrays through the base's own select, so the SRAM
pins keep 492.1 ps and the read-cycle register 206.8 ps, above the 150 and
100 ps that the plan keeps for it. Its new path ends at the fetch ready
register with 154.8 ps. The stale expansions cost the expander queue and the
prefetch address registers about 50 and 65 ps, since the queue check enters
the pick.

Not in this run
---------------

DRC draws are outside ``make signoff``; their state is in
``drc_coverage.rst``. The second and third bases of ``eco_patch.rst`` were
not signed off.
