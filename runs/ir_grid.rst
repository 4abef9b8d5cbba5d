Base power grid: M8 at 10.8 um
==============================

Release 1.2 left the base and the ECO revision at 2.43% static drop on VSS and
2.07% on VDD at the block's M9 pins, against the 2.5% limit, so the chip had
0.07% left for its own drop (Integration notes, section Power). The 900 MHz
grade and the compact derivative, with M8 straps at 10.8 um, reached 1.63%
and 1.46%. We aimed at 2.0% or less on each rail of the base.

Where the drop is
-----------------

``make ir-layers`` runs the router's grid analysis on the final database with
the instance powers of a sign-off ``ir`` run (``IR_FROM``) and the fixed macro
powers, fed over the M9 pins as the sign-off feeds them. The router spreads a
macro's current along its M4 supply bars where the sign-off joins them at one
node, so its own worst drop is about three times the sign-off's. The script
therefore writes the router's network as a SPICE deck, checks that ngspice
gives the router's worst drop within 1%, solves it again with each macro's
supply nodes joined, and follows the path of largest current from the worst
node up to M9. It fails without a database, a sign-off folder, a readable
sign-off result, ngspice, or a grid whose M8 to M9 vias are there (each seen
failing by hand, with no committed case).

The worst VSS node is at ``u_return_buffer/u_macro``, the 256x32 macro in the
south-west corner, and the worst VDD node at ``u_cbtb_slot0/u_macro``. Split
along the path, with the macros' supply nodes joined (mV and share of the
worst node's drop), release 1.2 layout against the trial at 10.8 um:

.. list-table::
   :header-rows: 1

   * - Level
     - VSS, 21.6 um
     - VSS, 10.8 um
     - VDD, 21.6 um
     - VDD, 10.8 um
   * - M8 run and V8
     - 5.69 (36.7%)
     - 2.40 (26.0%)
     - 2.58 (22.4%)
     - 1.00 (17.6%)
   * - V7
     - 2.00 (12.9%)
     - 0.57 (6.2%)
     - 1.85 (16.0%)
     - 0.96 (16.8%)
   * - V6 and M6 pad
     - 2.35 (15.2%)
     - 0.67 (7.2%)
     - 2.18 (18.8%)
     - 1.12 (19.7%)
   * - V5
     - 2.53 (16.4%)
     - 0.66 (7.1%)
     - 2.32 (20.1%)
     - 1.20 (21.1%)
   * - M5
     - 0.13
     - 3.35 (36.2%)
     - 0.16
     - 0.21
   * - V4
     - 2.64 (17.0%)
     - 1.54 (16.6%)
     - 2.47 (21.4%)
     - 1.19 (21.0%)
   * - M4
     - 0.13
     - 0.07
     - 0.00
     - 0.01

Derivation
----------

At 21.6 um, 96% of the worst VSS drop sat in the via stacks from M5 up to M8
and in the M8 run to M9, and each of those carries the current of one stack.
The return buffer fed VSS through four stacks of about 1.5 mA each, and C-BTB
slot 0 fed VDD through four. Reaching 2.0% from 2.43% needs the current of a
stack cut to 0.82 of that. One more row of cuts gains about 12% (the 0.64 um
M6 pad has room for one), and a 2 um M8 strap would trim only the M8 share,
by a fifth. Each macro therefore needs more stacks. At 10.8 um the return
buffer has six VSS stacks and slot 0 eight VDD stacks (counted in the
database), the pitch that the grade and the derivative already use. We
expected about 1.6% on VSS.

Results
-------

Both builds are the release 1.2 flow at 8 threads; only ``GRID_M8_PITCH``
differs (before 21383eb, GDS c368422f; after 847ada1, GDS 022ed413).

.. list-table::
   :header-rows: 1

   * - Figure
     - M8 at 21.6 um
     - M8 at 10.8 um
   * - sign-off ``ir``, VSS / VDD
     - 2.426% / 2.071%
     - 1.455% / 1.061%
   * - route stage setup, slow / fast (ps)
     - +74.3 / +300.8
     - +104.3 / +316.8
   * - route stage hold, slow / fast (ps)
     - +30.4 / +10.1
     - +29.3 / +10.1
   * - cells
     - 47,469
     - 47,829
   * - routed wire (um) / vias
     - 423,475 / 596,841
     - 424,087 / 607,385
   * - wire on M6 / M7 (um)
     - 78,098 / 23,437
     - 76,524 / 25,701
   * - router capacity on M6 / M7
     - 681,438 / 684,388
     - 674,853 / 682,452
   * - stacks from M5 to M8
     - 528
     - 1,012
   * - router DRC, global-route overflow
     - 0, 0
     - 0, 0
   * - sign-off setup / hold (ps)
     - +102.7 / +9.4 (release 1.2)
     - +120.0 / +9.7

The grid takes 1.0% of the router's M6 capacity and 0.3% of M7's; wire grows
0.14% and vias 1.8%. Timing did not suffer. Of the 360 more cells, 163 are
buffers, 98 hold cells and 36 inverters, and the tree came out with 338 clock
nets against 417. One build each was made, so how much of that is the grid
and how much the run is not known.

After this trial the unit gates moved to the root and the base's repair
stopped rebuilding cones (runs/unit_gates_root.rst). The drop of the base and
the ECO revision as released is in the release 1.3 record. The grade's own M8
setting went, being the base's value now. The ECO revision's frozen grid
layers follow the base, as its frozen check compares them with the base's.

Not run on the trial layout: DRC, LVS and a whole sign-off.
