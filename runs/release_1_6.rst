Release 1.6
===========

Release 1.6 gives the base spare cells (``spare_cells.rst``) and builds the
ECO revision's function a second time as a metal-only change of that base
(``metal_revision.rst``). The all-layer ECO revision takes the release 1.4
patches unchanged on the new base (``eco_patch.rst``), and the 900 MHz grade
and the compact derivative are release 1.5's. A clean clone at bf3a469 ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` once, uninterrupted, in
99.3 minutes, through the hand-off of all five designs::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 passed, 0 failed (base); 9 and 0 (ECO); 12 and 0 (metal); 9 and 0 (grade); 8 and 0 (compact)
    equiv-eco: PASS          (ECO revision, each change alone in eco-each, metal-only revision, write slot alone as metal-only)
    eco    PASS  frozen   10 of 10 items passed
    metal  PASS  frozen   9 of 9 items passed
    metal  PASS  goals    4 of 4 items passed (metal_cells_changed 0)
    PASS check-base-digest 17 layers below M1, 386650 components
    PASS check-layers 17 of 17 layers below M1 identical, 12 metal layers changed (M2 ... M7, V1 ... V6)
    PASS check-nets 46821 nets compared, 0 unlisted differ, 43 of 66 listed changed, 23 new, 2 special nets
    handoff-base: build/handoff/base, 16 files, 248M
    handoff-eco: build/handoff/eco, 26 files, 248M
    handoff-metal: build/handoff/metal, 37 files, 250M
    handoff-900mhz: build/handoff/900mhz, 16 files, 252M
    handoff-compact: build/handoff/compact, 16 files, 238M

The base digest was verified twice, by the metal stage before it edited
anything and by ``make checks-metal``. The lock check passed on every
design. The figures are in ``signoff.csv`` and the README's targets table.

Runs that did not count
-----------------------

Two earlier clean clones at bf3a469 were stopped and are not the release.
The first, in a folder outside the work tree, ended when the disk filled
during the base's routing, while the screens of DRC seeds shared it. The
second ran from a folder without the locked limits beside it, so its lock
check was not applicable (``SIGNOFF PASS owasco_btb-base: 27 passed; not
applicable: lock, ...``), and it was stopped after the base's sign-off so
that the release run has the lock check. Before them, a first clone at
fed0919 was stopped in the base's build because ``make metal-write-slot``
would have failed: the write slot alone uses no spare flop, and
``scripts/spare_names.py`` refused a netlist without one (fixed at
bf3a469).

Layouts
-------

GDS sha256 of the release run, each the same as the working tree's build
of the same commit, on which the DRC draws ran:

.. list-table::
   :header-rows: 1

   * - Design
     - GDS
     - Note
   * - base
     - 0703dc5a
     - new, with 57 spare groups; its layers below M1 and its placement are
       ``eco/base_digest.txt``
   * - ECO revision
     - 35f0cd96
     - new, the release 1.4 patches on the new base
   * - metal-only revision
     - 92d18ddf
     - new, layers below M1 the base's
   * - 900 MHz grade
     - b01d1535
     - release 1.5's
   * - compact derivative
     - 66ec3060
     - release 1.5's

The grade and the compact derivative ran their place stage again, because
the stitch and place scripts changed, and came out the same with no spare
cells and their release 1.5 tree settings (``flow/settings_900mhz.mk``,
``flow/settings_compact.mk``). The synthesized netlists are release 1.4's
(base 40,226 cells, grade 40,401).

Not run here
------------

The DRC draws beyond each design's release draw ran in the working tree on
the same GDS (``drc_coverage.rst``, section Release 1.6). The base's and the
ECO revision's 32 listed draws each were run there after this release run,
on its layouts by GDS and DEF checksum (1.76% of the wire never drawn in
each), and nine more seeds of the compact derivative on its unchanged
layout (1.16%).
