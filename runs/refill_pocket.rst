Refill pocket between the C-BTB macros
======================================

The layout pictures show the rows between the two C-BTB macros at about 100%
standard-cell density, which the region tables average away. The fill
register and the refill logic stand there, and the fill predecode sum is the
worst path class of every design. We measured whether that density costs
hold buffers, detours, or slack and length on the predecode sum. It costs
none of them that matters, so the placement is left as it is.

Runs
----

We built the base (``make final``) and the compact derivative
(``make compact``) at 21383eb with four threads. Both have the cell counts of
release 1.2 (47,469 and 47,533). ``make refill-pocket`` at 1a190fd read their
final layouts, and with ``POCKET_STAGE=place`` their placements.

The report finds the two C-BTB macros by name and takes the gap between
their boxes, after checking that their pin edges face each other. In both
designs the gap is 28.10 x 21.60 um with 513.2 um2 of rows (base x 49.98 to
78.08 um, y 105.84 to 127.44 um; derivative x 18.88 to 46.98 um, y 90.72 to
112.32 um). Density is counted in the layout picture's bins, 4 um from the
core's lower left corner, and only bins wholly on rows are compared, 30 of
them in the pocket. We checked the binning against the picture's own heat
map, dumped by openroad (``gui::dump_heatmap``) from the base's final layout:
its 30 pocket bins give the same peak and mean (100% and 87.12%).

Figures
-------

Placed layouts are timed on placement estimates with an ideal clock and
measured on a global route of their own. Routed layouts are timed on wires
extracted with the platform's rules and the built tree, which reads about
28 ps below sign-off (release 1.2 signed off the base at +102.7 ps and the
derivative at +86.4 ps). Slack is setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, placed
     - Base, routed
     - Derivative, placed
     - Derivative, routed
   * - pocket density, peak and mean
     - 97.1%, 71.0%
     - 100.0%, 87.1%
     - 99.8%, 76.7%
     - 100.0%, 95.9%
   * - design's mean density (bins wholly on rows)
     - 39.7%
     - 41.4%
     - 59.2%
     - 61.8%
   * - bins at 95% or more, pocket and elsewhere
     - 1, 0
     - 12, 0
     - 2, 0
     - 25, 0
   * - hold cells in the pocket, per 100 um2 of rows
     - none yet
     - 942, 183.6
     - none yet
     - 1,053, 205.2
   * - hold cells elsewhere, per 100 um2 of rows
     - none yet
     - 1,316, 8.3
     - none yet
     - 1,565, 14.7
   * - pocket hold cells padding a port input
     -
     - 895
     -
     - 841
   * - wire over half-perimeter, pocket nets and design
     - 1.512, 1.497
     - 1.067, 1.158
     - 1.441, 1.492
     - 1.070, 1.157
   * - fill predecode sum, worst slack (the design's worst)
     - +175.4 ps
     - +74.3 ps
     - +152.8 ps
     - +67.1 ps
   * - worst path, cells and net delay
     - 30, 11.0 ps
     - 35, 7.9 ps
     - 34, 4.0 ps
     - 33, 11.8 ps
   * - worst path, start to end and pin to pin
     - 55.5, 72.1 um
     - 21.2, 53.8 um
     - 20.3, 47.9 um
     - 12.7, 72.8 um
   * - worst ten paths, net delay and pin to pin
     - 10.5 ps, 72.9 um
     - 8.9 ps, 65.4 um
     - 4.4 ps, 43.8 um
     - 12.1 ps, 71.5 um
   * - all 528 paths, pin to pin
     - 17.0 um
     - 15.2 um
     - 11.1 um
     - 17.0 um

Placement-stage wire lengths come from the global route, which adds a gcell
to each wire, so they compare only with each other. The derivative's routed
fill predecode slack is the +67.1 ps that ``make report-paths`` gives in the
derivative's run record.

The base's routed report reads:

::

   DENSITY (4 um bins wholly on rows, standard cells over bin area)
   pocket    30 bins  peak 100.0%  mean  87.1%  12 bins at 95% or more  peak bin at x 54.16 y 126.16
   rest     882 bins                mean  39.8%  0 bins at 95% or more
   HOLD BUFFERS (cells named hold<N> by hold repair, by centre)
   pocket    942 cells    513.2 um2 of rows  183.55 cells per 100 um2   15.9% of row area    895 on port inputs
   rest     1316 cells  15905.3 um2 of rows    8.27 cells per 100 um2    0.7% of row area    371 on port inputs

Judgement
---------

The density is made by hold repair, not by placement. At placement the
pocket averages 71.0% in the base and 76.7% in the derivative, and only the
bins under the fill pins come near full. Hold repair with the tree adds 692
hold cells there in the base (83.9%) and 1,028 in the derivative (95.5%),
read with ``POCKET_STAGE=cts POCKET_ROUTED=0``, and the repairs during
routing bring them to 942 and 1,053. Of these, 95% and 80% pad port inputs,
all but one of them on the fill bus, whose 441 inputs have a minimum delay
of 0 ps and whose registers stand in the pocket. Per area the pocket holds 22
and 14 times the hold cells of the rest of the die, but they are the fill
port's own padding, which spreading would not remove.

We found no detour. The nets with a pin in the pocket take 1.067 (base) and
1.070 (derivative) times their half-perimeter in routed wire, against 1.158
and 1.157 for the whole design. At placement the base's pocket nets take 1%
more global-route wire than the design's (1.512 against 1.497), and the
derivative's 3% less.

The fill predecode sum stays the worst class with positive slack. Its worst
path is 33 to 35 cells of the predecode sum, with a carry chain of majority
or full-adder cells, in the pocket and the rows just below it. Its nets take
7.9 ps in the base and 11.8 ps in the derivative, about 1% of the path, so
spreading could win back only part of that.

The one sign of a cost is in the derivative, whose predecode paths stretch
between placement and routing as the pocket fills (the worst ten from 43.8
to 71.5 um, with 4.4 to 12.1 ps of net delay). The base's worst ten shrink
over the same steps (72.9 to 65.4 um). Even so the derivative loses less of
this class's slack from placement to routing (85.7 ps) than the base
(101.1 ps), so the stretch is worth a few picoseconds at most.

We therefore made no placement change and tried none. A blockage or cell
padding at placement would act on a pocket at 71% to 77%, spreading the
fill registers and the predecode sum over more rows, while the hold cells
would still fill the freed rows after the tree.

Release 1.3 layouts
-------------------

``make refill-pocket`` on the final layouts at a8adbd1 (unit gates at the
root, M8 at 10.8 um in the base, the base's logic kept by repair) gives the
same picture in all three outlines that have the pocket:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 900 MHz grade
     - Compact
   * - pocket density, peak / mean (design mean)
     - 100% / 87.9% (41.6%)
     - 100% / 89.7%
     - 100% / 95.3%
   * - hold cells per 100 um2, pocket / rest
     - 203.0 / 9.8
     - 199.5
     - 214.3
   * - pocket hold cells on port inputs
     - 861 of 1,042
     - 828 of 1,024
     - 888 of 1,100
   * - wire over half-perimeter, pocket nets / design
     - 1.072 / 1.160
     - 1.062
     - 1.063
   * - fill predecode sum worst slack (the design's worst)
     - +81.4 ps
     - +79.9 ps
     - +68.5 ps
   * - worst path: cells, net delay
     - 33, 7.3 ps
     - 26, 6.3 ps
     - 33, 5.6 ps

The fill inputs' hold padding still fills the pocket, its nets still detour
less than the design's, and the predecode sum is still set by its 26 to 33
cells with under 10 ps of wire. No cost is shown, and the placement is left
as it is.

Failures
--------

The report was seen to fail on each of these inputs, each with its own
message: no layout in the stage folder, the base's final DEF with C-BTB slot 1
renamed (one C-BTB macro found), a placement read as routed (no hold cells),
the tree stage read as routed (47,596 nets without routed wire), extraction
rules that do not exist, an unread line added to the wire-length file, and a
report whose detour section was renamed (no DETOUR section). The last two
were made by a temporary edit of the script, since reverted. No partial
report is left behind.

Not run: no placement trial, since no cost was shown; no sign-off run on
these layouts; the ECO revision and the 900 MHz grade, whose pockets were
not measured; the base's hand-off views, so the base's figure was not
compared with ``make report-paths``. Hold slack of the pocket's paths at the
fast corner was not examined.
