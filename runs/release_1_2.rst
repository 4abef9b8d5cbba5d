Release 1.2
===========

A clean clone at b2e79f2 ran ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` in 92.6 minutes, with DRC draws of the compact derivative
running beside it on 6 threads. It built the base, the ECO revision, the
900 MHz grade and the compact derivative to GDS and views, and gave::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed 7 of 7 on the base, the ECO revision and
the derivative and 8 of 8 on the grade, ``make equiv-eco`` passed, and the
four hand-off sets were built. The record check had no row to compare for
the derivative and none for the grade's new tree, so the run wrote them to
``signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - 900 MHz grade
     - Compact
   * - period
     - 1,250 ps
     - 1,250 ps
     - 1,111 ps
     - 1,250 ps
   * - die
     - 194.40 x 129.60 um
     - 194.40 x 129.60 um
     - 194.40 x 129.60 um
     - 171.72 x 114.48 um
   * - setup, func, SS
     - +102.7 ps
     - +63.9 ps
     - +91.2 ps
     - +86.4 ps
   * - hold, FF
     - +9.4 ps
     - +9.1 ps
     - +9.7 ps
     - +9.8 ps
   * - register clock skew, SS
     - 19.3 ps
     - 19.1 ps
     - 15.8 ps
     - 17.9 ps
   * - port-register skew, SS
     - 11.4 ps
     - 11.2 ps
     - 7.9 ps
     - 8.8 ps
   * - static drop, VSS and VDD
     - 2.43%, 2.07%
     - 2.42%, 2.07%
     - 1.63%, 1.19%
     - 1.46%, 1.21%
   * - power, workload, typical corner
     - 59.65 mW
     - 59.72 mW
     - 67.07 mW
     - 59.53 mW
   * - cell area, routed
     - 6,785.5 um2
     - 6,815.8 um2
     - 6,844.0 um2
     - 6,788.3 um2
   * - signal wire
     - 423,475 um
     - 427,183 um
     - 447,824 um
     - 418,465 um
   * - idle power share (own check)
     - 9.9%
     - 9.8%
     - 9.9%
     - 9.6%
   * - utilization, routed (own check)
     - 51.2%
     - 51.4%
     - 51.5%
     - 66.0%

The base's and the ECO revision's figures are release 1.1's. The grade's
now come from its trimmed lookup chain (``grade_clock_tree.rst``), which
took its register skew from 35.1 to 15.8 ps and its setup from +82.9 to
+91.2 ps. The derivative's equal its first whole sign-off
(``compact.rst``).

Not in this run
---------------

DRC draws are outside ``make signoff``. The derivative's 27 draws passed
with no violation and leave 2.46% of its wire in windows never drawn, above
the 2% bar; the pending row ``drc-coverage-compact`` gives the reason and
``make drc-undrawn-compact`` stands in (DRC coverage record). The grade's
draws of release 1.1 were taken on its old layout and were not run again on
the re-laid tree.
