DRC coverage
============

The sign-off DRC runs the kit's deck on a draw of 52 of the die's 260
windows, and ``--seed`` draws others. The draw favours windows with more
signal wiring, so coverage is counted by what the windows hold: for each
design, the share of its signal wire length and of its standard cells that
lies in windows no draw has reached. The bar is at most 2% of the signal
wire in windows never drawn, for the base and for the ECO revision, with at
least as many draws of the ECO revision as of the base. The 900 MHz grade
was drawn to the same bar.

``make drc-coverage`` (``scripts/drc_draws.mk``) runs every listed draw of
each design, each a sign-off run with ``--only drc`` and an output folder of
its own, and then counts with ``scripts/drc_coverage.py``. The draws below
were run at commit f556aea, up to five side by side at three threads each,
and then counted by ``make drc-coverage-base`` and ``make
drc-coverage-eco``, and the grade's by ``make drc-coverage-900mhz``. A
last ``make drc-coverage`` found every draw in place and ran only the three
counts, all passing.

Layouts
-------

Each design was built from a clean build folder at f556aea. The base and the
ECO revision rebuilt to the checksums of release 1.1, and every draw's
report lists these files as its inputs; the count refuses a draw whose
report names another DEF:

.. list-table::
   :header-rows: 1

   * - Design
     - GDS (sha256)
     - DEF (sha256)
     - Standard cells
   * - base
     - ``c368422f...``
     - ``f40cb941...``
     - 47,469
   * - ECO revision
     - ``07b7563d...``
     - ``2cf7a15c...``
     - 47,786
   * - 900 MHz grade
     - ``59d87582...``
     - ``b52d6c2c...``
     - 47,807

The grade's checksums were not recorded by the release run. Its layout was
rebuilt from the same inputs at 3 and at 8 threads with the same checksums,
and it has the release's 47,807 cells.

Window grid
-----------

The windows are not squares of 10 um. The die is split into 20 columns and
13 rows from its lower left corner, so a window is 9.720 um wide and
9.969 um high. The vias in each clip show this: every clip holds the vias
that touch its window grown by 0.6 um, and in the 4,316 clips of the 83
draws below the via cuts reach at most 0.632 um past the window they are
placed in. Cell shapes are not used to place a clip, because each cell that
touches a window comes whole into its clip.

Counting
--------

``scripts/drc_coverage.py`` reads the design's DEF and the draw folders. A
draw counts only if its ``report.json`` shows the DRC check passed with
``drc_violations`` 0, on the DEF being counted (by its sha256). Each clip
is placed in the one window whose box, grown by 1.5 um, holds all of its via
cuts. The signal wire is the centre-line length of the routed segments on
M1 to M7 of every net in NETS that is not a supply net, split at the window
edges; SPECIALNETS, vias and patches are left out. A standard cell counts in
the window of its placement point; macros, filler cells and tap cells are
left out. The base's wire total, 423,475.0 um, equals the
``wire_length_um`` of its release sign-off.

The script fails on a routing line that it cannot read, a folder without a
report or clips, a report whose DRC check did not pass or that names another
DEF, a clip that fits no window or more than one, two clips of one draw in
one window, and, with ``--max-never-wire``, a design above that share. Each
was seen to fail, on the cases in ``tests/cases/drc_coverage/`` and on the
base's default draw alone::

    drc_coverage: tests/cases/drc_coverage/mangled_route.def:15: point not closed
    drc_coverage: tests/cases/drc_coverage/no_report: no sign-off report (report.json)
    drc_coverage: tests/cases/drc_coverage/failed_report/report.json: the DRC check is 'fail' with 3 violations
    drc_coverage: tests/cases/drc_coverage/other_layout/report.json: drawn on a DEF with sha256 000000000000..., not the one counted (51467bb0b40c...)
    drc_coverage: tests/cases/drc_coverage/empty_draw: no window clips (drc/window*.gds)
    drc_coverage: FAIL, 67.69% of the signal wire never drawn, at most 2%

Seeds
-----

The base took the default draw and seeds 1 to 14 in order; those left 6.65%
of its wire never drawn, and each late seed added 2 to 4 windows. Further
seeds were picked from screened draws. A screened draw
(``scripts/drc_screen.sh``) is a sign-off DRC run that is stopped once its
clips are written and before the deck runs: it shows which windows a seed
draws, checks nothing, and counts as no draw. ``scripts/drc_pick_seeds.py``
then adds in turn the screened seed whose new windows hold the most wire
never drawn. The base's 14 further seeds (36, 15, 45, 20, 67, 34, 44, 28,
60, 35, 49, 24, 18 and 27) were picked from screens of seeds 15 to 74 on
the base in an earlier count whose clips are not kept. The ECO revision
takes the same 29 draws: a seed draws nearly the same windows on both
revisions, and all 29 together drew the same 210 windows on each.

The grade's layout draws other windows. Its seeds were picked from screens
of the default draw and seeds 1 to 59 on the grade: twelve (21, 18, 33, 45,
54, 3, 13, 12, 20, 35, 44 and 36) from the screens of seeds 1 to 53, and
twelve more (27, 58, 16, 25, 24, 9, 15, 19, 17, 5, 56 and 52) from all
59, with the first twelve counted as drawn. The screens predicted 1.84% of
the grade's wire never drawn after the 25 draws.

Results
-------

Every one of the 83 draws passed: ``gds/wires``, ``gds/cells`` and the
deck's 258 rules, with ``drc_violations`` 0. A draw took 546 to 907 s. The
share of the layout in windows never drawn, after each draw in the order
run, from ``make drc-coverage-base`` (folder ``build/signoff/draws``)::

    draw           new  drawn  wire never drawn  cells never drawn
    base_default    52     52            67.69%             66.18%
    base_1          28     80            46.78%             44.39%
    base_2          18     98            35.75%             32.28%
    base_3          20    118            25.56%             21.59%
    base_4          10    128            20.77%             16.07%
    base_5           8    136            16.84%             12.85%
    base_6           7    143            13.47%              9.36%
    base_7           2    145            12.96%              8.95%
    base_8           7    152            10.45%              6.38%
    base_9           5    157             9.04%              5.01%
    base_10          3    160             8.47%              4.32%
    base_11          3    163             8.07%              3.93%
    base_12          3    166             7.64%              3.59%
    base_13          3    169             7.18%              3.06%
    base_14          4    173             6.65%              2.86%
    base_36          5    178             5.04%              1.45%
    base_15          2    180             4.51%              1.33%
    base_45          4    184             4.04%              1.04%
    base_20          3    187             3.72%              0.97%
    base_67          3    190             3.31%              0.84%
    base_34          1    191             3.24%              0.77%
    base_44          3    194             2.95%              0.70%
    base_28          4    198             2.66%              0.52%
    base_60          2    200             2.42%              0.48%
    base_35          3    203             2.24%              0.47%
    base_49          2    205             2.09%              0.42%
    base_24          2    207             1.96%              0.42%
    base_18          1    208             1.85%              0.34%
    base_27          2    210             1.75%              0.33%

    together: 29 draws, 210 of 260 windows drawn
    never drawn: 50 windows with 1.75% of the signal wire (7,393.1 um) and 0.33% of the standard cells (158)
    drc_coverage: PASS, 1.75% of the signal wire never drawn, at most 2%

The ECO revision, from ``make drc-coverage-eco``, after the same seeds::

    draw           new  drawn  wire never drawn  cells never drawn
    eco_default     52     52            67.77%             66.31%
    ...
    eco_14           4    173             6.63%              2.87%
    ...
    eco_27           2    210             1.73%              0.33%

    together: 29 draws, 210 of 260 windows drawn
    never drawn: 50 windows with 1.73% of the signal wire (7,393.1 um) and 0.33% of the standard cells (157)
    drc_coverage: PASS, 1.73% of the signal wire never drawn, at most 2%

The 900 MHz grade, from ``make drc-coverage-900mhz``::

    draw             new  drawn  wire never drawn  cells never drawn
    900mhz_default    52     52            67.56%             66.85%
    900mhz_21         39     91            40.44%             37.97%
    900mhz_18         23    114            24.71%             21.98%
    900mhz_33         14    128            17.56%             13.53%
    900mhz_45         14    142            12.26%              7.69%
    900mhz_54          8    150             8.86%              4.92%
    ...
    900mhz_36          3    180             3.36%              0.82%
    ...
    900mhz_5           2    199             1.98%              0.46%
    900mhz_56          3    202             1.91%              0.46%
    900mhz_52          1    203             1.84%              0.45%

    together: 25 draws, 203 of 260 windows drawn
    never drawn: 57 windows with 1.84% of the signal wire (8,239.7 um) and 0.45% of the standard cells (215)
    drc_coverage: PASS, 1.84% of the signal wire never drawn, at most 2%

Each of the 25 screened draws (the default and 24 seeds) placed its clips
in the same windows as the full draw of its seed,
so the count equals the 1.84% that the screens predicted.

.. list-table::
   :header-rows: 1

   * - Design
     - Draws
     - Windows drawn
     - Signal wire never drawn
     - Standard cells never drawn
     - Violations
   * - base
     - 29
     - 210 of 260
     - 1.75% (7,393 um)
     - 0.33% (158)
     - 0
   * - ECO revision
     - 29
     - 210 of 260
     - 1.73% (7,393 um)
     - 0.33% (157)
     - 0
   * - 900 MHz grade
     - 25
     - 203 of 260
     - 1.84% (8,240 um)
     - 0.45% (215)
     - 0

Stock markers
-------------

The deck's markers in the rules that stock blocks break too are not judged
by the sign-off. Over all draws they fall into the same 14 rules on the
three designs, from ``GATE.ACTIVE.S.4`` to ``V7.M8.AUX.2``. Two of
them rise on the ECO revision: ``LIG.LISD.S.7`` from 12 distinct markers in
the base's draws to 168, and ``V0.S.1`` from 11 to 50. The cause is the tie
cells. Every ``TIELOx1`` and ``TIEHIx1`` cell that a draw reached carries
four ``LIG.LISD.S.7`` markers and one ``V0.S.1`` marker inside its own
outline, on both revisions, and all the added markers lie in tie cells. The
base has 6 tie cells and the ECO revision 45. The 39 added ones are ``eco*``
cells that the change stage placed on inputs of base cells which the changed
netlist holds constant (``remap6485`` input A, for one, is a signal in the
base and tied low in the ECO revision). Sweeping those constants through the
cells that they feed, or letting the tied inputs share one tie cell, would
take the markers out; it is a change of the ECO stage and its layout, and it
is left open.

Not checked
-----------

- 50 windows of the base and of the ECO revision were never drawn. They hold
  1.75% of the base's signal wire and 1.73% of the ECO revision's, and 0.33%
  of the standard cells of each. The largest are 8/0 (547 um of wire),
  3/12 (513 um) and 8/7 (501 um), given as column/row from the lower left
  corner.
- The ECO revision has 497 cells that the change added (413) or resized (84,
  of which 10 also moved), in 41 windows. Two of them lie in window 8/7,
  which no draw reached.
- 57 windows of the grade were never drawn. They hold 1.84% of its signal
  wire and 0.45% of its standard cells; the largest are 8/0 (652 um),
  12/4 (633 um) and 8/7 (619 um).
- The fakeram macros are black boxes in DRC, so only their pins and the
  metal near them are checked.

Compact derivative
------------------

The derivative's die holds 18 x 12 windows of 10 um (``scripts/drc_coverage.py``
now takes the grid from the die, and counts the base's 20 x 13 as before),
and each draw takes 44 of them. Screens of seeds 1 to 60 on the derivative's
layout of d5e0bd4 showed that 36 windows are drawn by no seed, and
``scripts/drc_pick_seeds.py`` picked 26 seeds (49, 14, 33, 45, 48, 58, 7, 8,
59, 44, 10, 28, 4, 26, 35, 57, 20, 41, 42, 16, 36, 37, 13, 47, 1 and 5) after
which no screened seed added wire. The screens were then deleted for disk
space. The 27 draws, run on the layout that release 1.2 rebuilt by checksum,
all passed with 0 violations::

    drc_coverage: FAIL, 2.46% of the signal wire never drawn, at most 2%

The 36 windows never drawn hold 2.46% of the signal wire. Most lie over the
macro rows, where the wire runs on M5 to M7 over the macros. This share is
above the bar and open in ``signoff/pending`` (``drc-coverage-compact``).
``make drc-undrawn-compact`` clips each of those windows with a 2 um margin
from the final GDS and runs the flow's deck on it, and fails on any marker
inside the window in a rule that none of the passing draws shows as stock.
It caught two M2 bars 10 nm apart written over way 1's footprint macro
(``tests/cases/drc_undrawn/bad_spacing.py``, one ``M2.S.1`` marker). The
fakeram macros have no layout in the GDS and no pin shapes are added for
them in these clips, so the macro pins are not checked there.

Its first full run on the 36 windows, with a 2 um margin, found no marker
outside the stock rules in 35 of them and two ``ACTIVE.LUP.1`` markers in
window 1/9 (x 9.5 to 19.1 um, y 85.9 to 95.4 um, beside C-BTB slot 0)::

    window 1/9: 2 markers, not stock: {'ACTIVE.LUP.1': 2}
    drc_undrawn: FAIL, 2 markers in rules that no passing draw shows: {'ACTIVE.LUP.1': 2}

That rule asks for a tap within 30 um of every device, further than the
clip's margin reaches, so the margin is now 31 um. The run with that margin
takes 5 to 10 minutes a window and had not finished when this record was
written, so the stand-in check has not passed yet and the two markers are
not explained.

Window 1/9 on the release 1.3 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deck was run on window 1/9 of the release 1.3 layout (GDS 494e63dc) by
the stand-in's own window step, once with the 2 um margin of the first run
and once with 31 um::

    2 um margin:  markers in window 1/9: {'ACTIVE.LUP.1': 2, 'M4.S.5': 2}
    31 um margin: markers in window 1/9: {'M4.S.5': 2}

``M4.S.5`` is a stock rule (2,627 markers in the derivative's passing default
draw). The two latch-up markers are gone with the wider clip. They span
x 11.5 to 21.1 um and y 83.9 to 88.5 um, out to the right and bottom edges
of the 2 um clip (x 21.08, y 83.86), in the rows under C-BTB slot 0. The
taps of those rows stand in columns at x 2.16 and 21.06 um, within the
rule's 30 um of every device there, and the 2 um clip cut both away, so the
deck saw devices with no tap. The layout has no latch-up fault there. With
the machine loaded by the release run and the draws, the 31 um clip of this
one window ran past the script's 30 minute time-out and took about 50
minutes when run again with a longer one, so the stand-in was not run on the
other windows of this release, and it has not passed on them.

Release 1.3 draws
~~~~~~~~~~~~~~~~~

The draws were run again on the release 1.3 layouts (the same by checksum
as the release run's) beside the release run, three threads each. At
landing, every draw that finished passed with 0 violations, and
``scripts/drc_coverage.py`` counts on the finished draws alone:

.. list-table::
   :header-rows: 1

   * - Design
     - Draws finished
     - Windows never drawn
     - Signal wire never drawn
   * - compact derivative
     - 27 of 27
     - 36 of 216
     - 3.09%
   * - 900 MHz grade
     - 21 of 25
     - 66 of 260
     - 2.26%
   * - base
     - 14 of 29
     - 87 of 260
     - 6.72%
   * - ECO revision
     - 7 of 29
     - 112 of 260
     - 12.65%

The grade, base and ECO revision draws had not finished (each takes 10 to
15 minutes on the loaded machine), so their shares are not final and the 2%
bar is not met on this release's layouts yet. The compact's 36 windows stay
under the pending ``tool:`` row; screens of seeds 61 to 80 on its new layout
would add 8 windows with 7 draws and leave 2.45%.

Release 1.4
-----------

The draws were finished on the release 1.3 layouts, which were not rebuilt.
Before the runs the GDS checksums were those of release 1.3 (base
``8ad10f2f...``, grade ``a8a2821d...``, compact derivative ``494e63dc...``),
and the ``.sha`` stamps of the draw folder still matched the GDS, DEF and
configuration of each design, so every draw that had passed was kept and only
the missing ones ran. The ECO revision is being rebuilt and its draws were not
run.

Base and 900 MHz grade
~~~~~~~~~~~~~~~~~~~~~~

We ran both targets in one make, two draws side by side at three threads
each::

    make drc-coverage-900mhz drc-coverage-base -k -j 2 DRC_THREADS=3

This ran the 13 base draws and the 3 grade draws that were missing (base
seeds 15, 45, 20, 67, 34, 44, 28, 60, 35, 49, 24, 18 and 27, grade seeds 15,
17 and 56). Each took 667 to 806 s and passed, for example::

    drc base 27: PASS  drc          3 of 3 items passed, 800 s, 802 s
    drc 900mhz 56: PASS  drc          3 of 3 items passed, 796 s, 798 s
            note: 34995 markers lie in 12 rules that stock blocks break too, and are not judged

Both designs reach the bar with their listed seeds, so no further seeds were
screened::

    never drawn: 50 windows with 1.96% of the signal wire (8,201.8 um) and 0.36% of the standard cells (172)
    drc_coverage: PASS, 1.96% of the signal wire never drawn, at most 2%

    never drawn: 58 windows with 1.87% of the signal wire (8,431.9 um) and 0.43% of the standard cells (209)
    drc_coverage: PASS, 1.87% of the signal wire never drawn, at most 2%

The base's share after each draw, from ``make drc-coverage-base``::

    draw         new  drawn  wire never drawn  cells never drawn
    base_default  52     52            68.14%             66.79%
    base_14        3    176             6.29%              2.69%
    base_36        5    181             4.83%              1.30%
    base_60        2    201             2.56%              0.49%
    base_24        2    207             2.18%              0.44%
    base_18        1    208             2.06%              0.37%
    base_27        2    210             1.96%              0.36%

and the grade's, from ``make drc-coverage-900mhz``::

    draw            new  drawn  wire never drawn  cells never drawn
    900mhz_default   52     52            67.32%             66.74%
    900mhz_36         3    180             3.34%              0.78%
    900mhz_9          2    193             2.31%              0.49%
    900mhz_15         1    194             2.21%              0.49%
    900mhz_17         2    197             2.03%              0.44%
    900mhz_5          2    199             1.96%              0.44%
    900mhz_56         3    202             1.87%              0.43%
    900mhz_52         0    202             1.87%              0.43%

.. list-table::
   :header-rows: 1

   * - Design
     - Draws passed
     - Windows never drawn
     - Signal wire never drawn
     - Standard cells never drawn
     - Violations
   * - base
     - 29 of 29
     - 50 of 260
     - 1.96% (8,202 um)
     - 0.36% (172)
     - 0
   * - 900 MHz grade
     - 25 of 25
     - 58 of 260
     - 1.87% (8,432 um)
     - 0.43% (209)
     - 0
   * - compact derivative
     - 27 of 27
     - 36 of 216
     - 3.09% (12,776 um)
     - 0.17% (83)
     - 0
   * - ECO revision
     - not run
     - 
     - 
     - 
     - 

The compact derivative's figures are those of its release 1.3 count, on the
same layout. The largest windows never drawn are 3/12 (582 um), 8/0 (553 um)
and 10/1 (529 um) on the base, and 8/0 (681 um), 12/4 (671 um) and 8/7
(634 um) on the grade.

Compact derivative, grouped stand-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative's 27 draws had all passed on this layout, and 36 of
its 216 windows (3.09% of its wire) are reached by none of them. A clip of
one window with the 31 um margin took about 50 minutes, and the 36 clips
would cover 113,767 um2, almost six times the die. ``scripts/drc_undrawn.py``
now groups neighbouring windows into one clip. Two groups are joined while
the clip over both, grown by 31 um and cut to the die, is no larger than
their two clips together, up to ``--max-clip`` (8,000 um2 by default,
``DRC_UNDRAWN_MAX_CLIP`` in make). The deck runs once per clip, and each
marker counts for the window of its group that holds its centre. Markers
outside every window of the group are not judged. Stock rules still come
from the draws' passing reports, and an unread line, a missing report, a
non-zero exit or the 4 hour time-out of a clip leaves its windows not
finished, which fails the check. ``DRC_UNDRAWN_GROUP`` runs some groups
alone.

The deck runs hierarchically on one thread. Most of a clip's time goes into
the two ``ACTIVE.LUP.1`` lines, which grow every device by 30 um and take
more than linear time in the clip's area (185 s on 1,643 um2, 1,328 s on
5,118 um2). A clip of 5,000 um2 held about 7.5 GB.

The reader of the first runs took every marker in the top cell's
coordinates. The deck reports a marker inside a cell in that cell's own
coordinates, with one example placement, so markers of cells cut at the
clip's edge landed near the origin, in window 0/0, and the markers inside
whole cells were never judged::

    window 0/0 (group 1): 1210 markers, not stock: {'ACTIVE.AUX.1_edges': 102, ..., 'SDT.W.3': 130, ...}

The reader now judges such a marker at every placement of its cell in the
clip (of the same orientation, for a cell that the deck reports as a
variant), and takes the rule from the name before " : ", because the deck
writes ``M1.S.2`` under a blank name. The reports of the runs below were read
again with it (``read_markers`` of the committed script on each group's
report and clip). Window 0/0 then holds 88 markers, all in stock rules.

Bad input
~~~~~~~~~

A copy of the GDS outside the repository got two M2 bars 10 nm apart at
x 165.9 um, y 113.1 um, inside window 17/11, written by
``tests/cases/drc_undrawn/bad_spacing.py``. Its group alone failed::

    make drc-undrawn-compact DRC_UNDRAWN_GDS_COMPACT=.../compact_bad.gds \
        DRC_UNDRAWN_DIR=build/signoff/draws/undrawn_bad DRC_UNDRAWN_GROUP=6

    group 6: deck finished in 12 min, 1692 markers outside its windows not judged
    window 17/11 (group 6): 1 markers, not stock: {'M2.S.1': 1}
    drc_undrawn: FAIL, 1 markers in rules that no passing draw shows: {'M2.S.1': 1}

Read again with the corrected reader, the window holds 145 markers and the
same single ``M2.S.1`` outside the stock rules. The released layout's clip of
that group shows 144 markers, all stock.

Runs on the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run grouped the 36 windows into 6 clips of 31,212 um2 together::

    make drc-undrawn-compact DRC_UNDRAWN_JOBS=4

    group 1: clip x 0.00 to 78.70, y 0.00 to 69.16 um (5,443 um2), windows 0/0 1/0 4/0 0/1 3/1 0/2 4/2 0/3
    group 2: clip x 45.32 to 116.86, y 0.00 to 40.54 um (2,900 um2), windows 8/0
    group 3: clip x 64.40 to 171.72, y 0.00 to 69.16 um (7,422 um2), windows 10/0 13/0 15/0 16/0 10/1 11/1 14/1 15/1 15/2 11/3 14/3
    group 4: clip x 64.40 to 145.48, y 35.78 to 114.48 um (6,381 um2), windows 10/7 10/8 10/9 10/11 11/11
    group 5: clip x 0.00 to 107.32, y 45.32 to 114.48 um (7,422 um2), windows 7/8 6/9 7/9 0/10 1/10 0/11 1/11 5/11 6/11 7/11
    group 6: clip x 131.18 to 171.72, y 73.94 to 114.48 um (1,643 um2), windows 17/11

Its first 55 minutes shared two cores beside the base and grade draws.
Groups 2, 6 and 1 finished in 8, 17 and 107 minutes. Groups 3, 4 and 5 were
ended by signal 9 inside the latch-up rule, each at 1.4 to 7.4 GB, when the
machine's 48 GB ran out under other runs::

    group 5: FAIL, the deck ended with status -9 and no report, log in build/signoff/draws/undrawn_compact/group_5.log
    drc_undrawn: FAIL, 1179 markers in rules that no passing draw shows: {...}; 26 windows not finished

The 1,179 markers are the misread markers of window 0/0 described above.
Their windows were run again in smaller clips with ``DRC_UNDRAWN_MAX_CLIP=5200``,
which groups the 36 windows into 12 clips, and ``DRC_UNDRAWN_GROUP`` naming
those that hold them. Clip 8 (7/8, 7/9, 7/11, 4,948 um2) took 66 minutes,
clip 11 (0/10, 1/10, 0/11, 1/11, 2,508 um2) 35 minutes and clip 3 (13/0,
2,900 um2) 7 minutes. Clip 10 (6/9, 5/11, 6/11) was ended by signal 9 as
well. Clip 9 (10/8, 10/9, 10/11, 4,948 um2) took 55 minutes and clip 7 (10/7,
5,118 um2) 61 minutes. The clips of the
other windows at the bottom right (10/0, 10/1, 11/1, 11/3, 14/1, 14/3,
15/0 to 15/2 and 16/0) and of 11/11 were not run again, because each would
take about an hour and the machine's memory did not allow more clips side
by side.

Every window that finished holds markers in the stock rules alone:

.. list-table::
   :header-rows: 1

   * - Windows
     - Signal wire (um)
     - Clip (run)
     - Markers in the windows
     - Result
   * - 0/0, 1/0, 4/0, 0/1, 3/1, 0/2, 4/2, 0/3
     - 0, 270, 362, 0, 212, 0, 290, 14
     - group 1 (8,000 um2 run)
     - 88, 189, 107, 114, 201, 88, 131, 120
     - stock only
   * - 8/0
     - 719
     - group 2 (8,000 um2 run)
     - 184
     - stock only
   * - 17/11
     - 13
     - group 6 (8,000 um2 run)
     - 144
     - stock only
   * - 7/8, 7/9, 7/11
     - 493, 229, 412
     - group 8 (5,200 um2 run)
     - 179, 147, 102
     - stock only
   * - 0/10, 1/10, 0/11, 1/11
     - 0, 53, 0, 24
     - group 11 (5,200 um2 run)
     - 110, 198, 76, 147
     - stock only
   * - 13/0
     - 484
     - group 3 (5,200 um2 run)
     - 210
     - stock only
   * - 10/7
     - 2,600
     - group 7 (5,200 um2 run)
     - 379
     - stock only
   * - 10/8, 10/9, 10/11
     - 876, 336, 629
     - group 9 (5,200 um2 run)
     - 219, 179, 115
     - stock only
   * - 6/9, 5/11, 6/11
     - 339, 313, 351
     - group 10 (5,200 um2 run)
     - 
     - not finished (signal 9)
   * - 10/0, 10/1, 11/1, 11/3, 14/1, 14/3, 15/0, 15/1, 15/2, 16/0
     - 648, 334, 312, 568, 125, 471, 59, 153, 400, 60
     - group 3 (8,000 um2 run)
     - 
     - not finished (signal 9), not run again
   * - 11/11
     - 627
     - group 4 (8,000 um2 run)
     - 
     - not finished (signal 9), not run again

So the stand-in has not passed: 22 of the 36 windows finished with no marker
outside the stock rules, and the other 14 had not finished. The windows that
finished hold 8,016 um of the 12,776 um of wire never drawn, the heaviest
(10/7, 2,600 um) among them.

Not checked
~~~~~~~~~~~

- 14 windows of the compact derivative, listed above, with 4,760 um of its
  wire (1.15%), were checked neither by a draw nor by the stand-in.
- The ECO revision's draws were not run on any release 1.4 layout.
- Clips of 7,000 um2 or more need about 8 GB each and over two hours, so
  on a shared machine the stand-in is safer with ``DRC_UNDRAWN_MAX_CLIP=5200``
  and two clips side by side.

ECO revision on the release 1.4 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision's draws were run on its release 1.4 layout (GDS 15a82178)
by ``make drc-coverage-eco -k -j 2 DRC_THREADS=3``. The default draw and
seeds 1 to 15 and 36 passed with 0 violations. The other 12 seeds stopped
when the machine's disk filled and gave no DRC result, and were not run
again. The count on the 17 finished draws::

    together: 17 draws, 183 of 260 windows drawn
    never drawn: 77 windows with 4.32% of the signal wire (18,160.2 um) and 1.21% of the standard cells (578)
    drc_coverage: FAIL, 4.32% of the signal wire never drawn, at most 2%

The ECO revision therefore misses the 2% bar at landing, with no violation
found.

Release 1.5
-----------

The release 1.5 layouts are new, so every design's draws were run again on
them, in the working tree, whose builds gave the GDS of the release run at
e916d86 by checksum (the base, the ECO revision and the grade are also the
GDS of the first run at 08f2777). Every draw passed with 0 violations. With
their listed seeds the base and the ECO revision left 2.10% of their wire
never drawn and the grade 3.11%, so further seeds were picked from screens
of the release 1.5 layouts (``scripts/drc_screen.sh`` on seeds 75 to 94 of
the base and 60 to 79 of the grade, ``scripts/drc_pick_seeds.py``) and run
in full::

    base     + seeds 90, 91, 83           32 draws, 2.10% -> 1.67%
    900mhz   + seeds 75, 67, 76, 72, 64, 79, 62   32 draws, 3.11% -> 1.89%

    base     32 draws, 215 of 260 windows, never drawn 1.67% of the signal wire (6,796.7 um)   PASS
    eco      32 draws, 215 of 260 windows, never drawn 1.67% (6,816.2 um)                     PASS
    900mhz   32 draws, 210 of 260 windows, never drawn 1.89% (8,322.1 um)                     PASS
    compact  27 draws, 177 of 216 windows, never drawn 3.25% (13,525.8 um)                    FAIL

The screens predicted the counts that the full draws gave. The ECO
revision takes the base's seeds and drew the same windows.

Seven draws (base 83, ECO 83 and 91, compact 4, 10, 26 and 28) ended when
the disk filled, while the release run, the draws and three copies of older
builds shared it, and three base draws had been stopped earlier to leave
memory to the release run's sign-off. All ten were run again, not counted. Each passed draw's copy of the layout (``layout/`` and
``routing/``, about 260 MB) is now deleted once it has passed, since the
count reads only its clips and report.

The compact derivative's draws again never reach the windows over its
macro rows: its listed seeds leave 39 windows, 3.25% of its wire, on the
layout of e916d86, so its ``tool:`` row stays. Its stand-in (``make
drc-undrawn-compact DRC_UNDRAWN_MAX_CLIP=5200``) groups the 39 windows into
13 clips of 2,804 to 4,948 um2, run three at a time, and a second run took
groups 3, 6, 11, 12 and 13 two at a time
(``DRC_UNDRAWN_GROUP``, ``DRC_UNDRAWN_DIR=build/signoff/draws/undrawn_small``)::

    group 13: clip and deck took 18 min        group 9: clip and deck took 60 min
    group 3:  clip and deck took 10 min        group 5: clip and deck took 61 min
    group 11: clip and deck took 35 min        group 7: clip and deck took 73 min
    group 12: clip and deck took 21 min
    group 6:  clip and deck took 16 min
    drc_undrawn: PARTIAL, 11 windows of group 3, 6, 12, 11, 13 ran the deck with no marker outside the stock rules; the other 28 windows were not run
    drc_undrawn: PARTIAL, 8 windows of group 5, 7, 9 ran the deck with no marker outside the stock rules; the other 31 windows were not run

The main run was stopped at landing with groups 8, 4 and 10 running and
groups 1 and 2 not started, and its three finished clips were judged from
their reports (``DRC_UNDRAWN_JUDGE_ONLY=1 DRC_UNDRAWN_GROUP="5 7 9"``,
which fails on a folder without them: ``group 1: FAIL, no clip and report
of an earlier run``). So 19 of the 39 windows ran the deck with only stock
markers, and 20 windows (groups 1, 2, 4, 8 and 10), 1.58% of the signal
wire, were checked neither by a draw nor by the stand-in. No clip ran out of
memory. The stand-in has not passed, and the ``tool:`` row stays.

Release 1.6
-----------

The grade's and the compact derivative's layouts are release 1.5's by
checksum (b01d1535 and 66ec3060), so their draws above still hold. The base,
the ECO revision and the metal-only revision are new.

Compact derivative
~~~~~~~~~~~~~~~~~~

The stand-in ran the five groups left open at release 1.5 (1, 2, 4, 8 and
10) two and three at a time, in 27 to 74 minutes a clip, and the reports of
all 13 groups were then judged together (``make drc-undrawn-compact
DRC_UNDRAWN_DIR=build/signoff/draws/undrawn_small DRC_UNDRAWN_MAX_CLIP=5200
DRC_UNDRAWN_JUDGE_ONLY=1``; the reports of groups 5, 7 and 9 are those of
the main run at release 1.5, on the same clips of the same GDS)::

    drc_undrawn: PASS, 39 windows never drawn ran the deck in 13 clips with no marker outside the stock rules

The windows of groups 7 and 9 (6/8, 6/9, 6/11, 10/8, 10/9, 10/11) lie over
the derivative's macro rows and hold no stock marker at all. The ``tool:``
row was tried again under sign-off 1.6d: four new seeds (201 to 204),
screened on the derivative's layout, drew 44 windows each and none of the
39. The row stayed then, with the stand-in passing in its place.

The row was tried once more on the same layout (GDS 66ec3060) under the
same sign-off 1.6d, with 72 more seeds (205 to 276) screened
(``scripts/drc_screen.sh``, one thread each, keeping only each draw's list
of windows). 31 of them draw at least one of the 39 windows: the draws
reach the windows over the macro rows seldom, not never, and the four seeds
of the earlier try drew none by chance. Nine of them were picked greedily
by the wire that they add (259, 211, 221, 230, 244, 229, 218, 238 and 223)
and run in full (``make drc-coverage-compact -j 5 DRC_THREADS=3``, 10 to
11 minutes a draw). All nine passed with 0 violations::

    36 sign-off reports: DRC passed with 0 violations, drawn on this DEF (sha256 a188a35ce11b...)
    build/signoff/draws/compact_5          1    177             3.25%              0.29%
    build/signoff/draws/compact_259        3    180             2.69%              0.26%
    build/signoff/draws/compact_211        2    182             2.35%              0.14%
    build/signoff/draws/compact_221        2    184             2.08%              0.14%
    build/signoff/draws/compact_230        2    186             1.83%              0.12%
    build/signoff/draws/compact_244        2    188             1.60%              0.09%
    build/signoff/draws/compact_229        2    190             1.41%              0.09%
    build/signoff/draws/compact_218        1    191             1.30%              0.09%
    build/signoff/draws/compact_238        1    192             1.22%              0.09%
    build/signoff/draws/compact_223        2    194             1.16%              0.04%
    together: 36 draws, 194 of 216 windows drawn
    never drawn: 22 windows with 1.16% of the signal wire (4,809.8 um) and 0.04% of the standard cells (19)
    drc_coverage: PASS, 1.16% of the signal wire never drawn, at most 2%

The derivative meets the bar by sign-off's own draws, so its ``tool:``
row is removed from the pending list. The 22 windows still never drawn
are among the 39 that passed the flow's deck in the stand-in above.

Metal revision
~~~~~~~~~~~~~~

The metal-only revision takes the base's 32 seeds and 16 and 26, picked
for touched windows from the seeds screened on its layout
(``scripts/drc_touched.py --screened``). No seed screened by then drew
windows 1/6 and 8/7, so they ran through the flow's deck on their own, in
clips with the 31 um margin (``scripts/drc_undrawn.py --window``, at most
one clip at a time). Seed 64, picked later for coverage, also draws 8/7::

    group 2: clip and deck took 56 min, 29793 markers outside its windows not judged
    group 1: clip and deck took 23 min, 16103 markers outside its windows not judged
    window 1/6 (group 1): 332 markers
    window 8/7 (group 2): 212 markers
    drc_undrawn: PASS, 2 windows never drawn ran the deck in 2 clips with no marker outside the stock rules

``make drc-touched-metal`` lists every touched window with the draws (up
to three) or the stand-in clip that checked it::

    39 windows touched by 65 nets and 32 used spares; 38 draws read
    window   draws                          touched by
    0/7      metal_67                       net net4545
    0/8      metal_8                        net net4545
    0/9      metal_16                       net net1156, net net4545
    1/5      metal_10 metal_11 metal_34     net net4545
    1/6      stand-in-1                     net net4545
    1/7      metal_11 metal_28 metal_90     net net4545
    1/9      metal_1 metal_36 metal_49      net net1156
    2/7      metal_3 metal_4 metal_6        net net4545
    2/9      metal_default metal_9 metal_11 net net1156
    3/7      metal_2 metal_3 metal_4        net net4545
    3/9      metal_default metal_2 metal_4  net net1156
    4/7      metal_36 metal_20 metal_18     net net4545
    4/9      metal_default metal_1 metal_2  net net1156
    5/7      metal_default metal_1 metal_5  net net4545
    5/9      metal_3 metal_7 metal_49       net net1156
    6/7      metal_3 metal_4 metal_7        net _40738_, net net4545, net spare_g34_one and 2 more
    6/8      metal_5 metal_6 metal_12       net _10620_, net _40571_, net net1156 and 2 more
    6/9      metal_90                       net net1156
    7/5      metal_2 metal_5 metal_14       net write_slot_five_out
    7/7      metal_default metal_1 metal_7  net _40738_, net write_slot_force_out
    7/8      metal_6 metal_11 metal_15      net _10620_, net _40571_, net _40741_ and 6 more
    8/5      metal_default metal_26         net write_slot_five_out
    8/7      metal_64 stand-in-2            net _03351_, net _03352_, net _07139_ and 24 more
    8/8      metal_3 metal_9 metal_28       net _07136_, net _10620_, net _40571_ and 2 more
    9/5      metal_1 metal_7 metal_8        net write_slot_five_out
    9/7      metal_1 metal_2 metal_8        net _03351_, net _03352_, net _03353_ and 61 more
    9/8      metal_default metal_5 metal_9  net _03351_, net _07136_, net _07139_ and 12 more
    10/4     metal_default metal_2 metal_3  net _11651_, net _11655_, net _11658_ and 3 more
    10/5     metal_default metal_1 metal_5  net write_slot_five_out
    10/6     metal_default metal_14         net _40738_
    10/7     metal_3 metal_4 metal_6        net _07136_, net _10620_, net _40738_ and 13 more
    10/8     metal_5 metal_6 metal_7        net _10620_, net _40571_, net stale_mask_idle_out
    11/5     metal_13 metal_45 metal_67     net _40738_
    11/6     metal_default metal_3 metal_36 net _40738_
    11/7     metal_1 metal_3 metal_5        net _07136_, net spare_g36_sdfh_0_scan_out, net spare_g36_zero and 6 more
    11/8     metal_default metal_1 metal_2  net _40571_, net stale_mask_idle_out
    12/8     metal_2 metal_7                net stale_mask_idle_out
    12/9     metal_2 metal_3 metal_5        net stale_mask_idle_out
    13/8     metal_default metal_1 metal_3  net stale_mask_idle_out
    PASS drc-touched every one of 39 touched windows drawn by a listed draw or checked by the stand-in

The screens wrote about 420 MB of clips each and filled the disk once
during this work, which stopped a first release run and corrupted some
screens. The screens were run again, each kept only as its list of windows,
and those with clips cut short were not used.

All 38 listed draws of the metal-only revision passed with 0 violations,
four of them (64, 25, 55, 68) picked from the same screens for the wire
that the others left (``make drc-coverage-metal``)::

    together: 38 draws, 221 of 260 windows drawn
    never drawn: 39 windows with 1.43% of the signal wire (5,925.2 um) and 0.44% of the standard cells (204)
    drc_coverage: PASS, 1.43% of the signal wire never drawn, at most 2%

Base and ECO revision
~~~~~~~~~~~~~~~~~~~~~

The 32 listed draws of each (the default and the seeds of
``DRC_SEEDS_BASE``) were run on the release 1.6 layouts in one ``make
drc-coverage-base drc-coverage-eco -j 5 DRC_THREADS=3`` of 2 hours 40
minutes, 10 to 14 minutes a draw, on the base at GDS 0703dc5a (DEF
b8cbb1bd) and the ECO revision at GDS 35f0cd96 (DEF 2f54f8ba), the release
run's layouts by checksum. All 64 draws passed with 0 violations. Each seed
drew the same windows on both layouts as on the metal-only revision's,
whose 32 base seeds alone leave 1.76% too. The base::

    standard cells: 46,251 placed cells of COMPONENTS, each in the window of its placement point; left out: 11 macros, 335,908 filler cells, 4,480 tap cells
    32 sign-off reports: DRC passed with 0 violations, drawn on this DEF (sha256 b8cbb1bd9fa9...)
    build/signoff/draws/base_91         2    214             1.90%              0.66%
    build/signoff/draws/base_83         2    216             1.76%              0.62%
    together: 32 draws, 216 of 260 windows drawn
    never drawn: 44 windows with 1.76% of the signal wire (7,316.5 um) and 0.62% of the standard cells (289)
    drc_coverage: PASS, 1.76% of the signal wire never drawn, at most 2%

The ECO revision::

    standard cells: 46,279 placed cells of COMPONENTS, each in the window of its placement point; left out: 11 macros, 335,723 filler cells, 4,480 tap cells
    32 sign-off reports: DRC passed with 0 violations, drawn on this DEF (sha256 2f54f8bafe97...)
    together: 32 draws, 216 of 260 windows drawn
    never drawn: 44 windows with 1.76% of the signal wire (7,316.1 um) and 0.62% of the standard cells (289)
    drc_coverage: PASS, 1.76% of the signal wire never drawn, at most 2%

The windows with most wire never drawn are the same in both: 8/7 (539 um),
13/1, 12/3, 11/2, 3/12, 2/2, 14/1 and 11/1. In the metal-only
revision seed 64 and the stand-in reach 8/7; the base and the ECO revision
are under the bar without them.

Release 1.7
-----------

The metal-only revision's 38 listed draws (``DRC_SEEDS_METAL``) ran on its
release 1.7 layout, GDS bb5e3aec and DEF 4dc254b0, the release run's by
checksum, in ``make drc-coverage-metal`` with one to four draws side by
side, 12 to 14 minutes a draw. Every draw passed with 0 violations::

    standard cells: 47,062 placed cells of COMPONENTS, each in the window of its placement point; left out: 11 macros, 333,031 filler cells, 4,480 tap cells
    38 sign-off reports: DRC passed with 0 violations, drawn on this DEF (sha256 4dc254b0e3d6...)
    together: 38 draws, 218 of 260 windows drawn
    never drawn: 42 windows with 1.90% of the signal wire (8,261.9 um) and 0.72% of the standard cells (340)
    most wire never drawn: 13/1 913 um, 3/12 719 um, 12/3 659 um, 8/7 483 um, 14/1 454 um, 8/1 408 um, 2/2 398 um, 0/5 388 um
    drc_coverage: PASS, 1.90% of the signal wire never drawn, at most 2%

The new patches touch other nets than release 1.6's. ``make
drc-touched-metal`` lists 35 windows that the 71 drawn nets and the 33 used
spares cross, and every one of them is drawn by a listed draw::

    PASS drc-touched every one of 35 touched windows drawn by a listed draw or checked by the stand-in

After the first 12 draws five touched windows (9/0, 9/2, 12/4, 12/5, 13/2)
were still undrawn, and the flow's deck was started on them in the
stand-in. The later draws reached all five, so the stand-in was stopped
unfinished and is not counted. The base's, the ECO revision's, the grade's
and the compact derivative's listed draws were not run on their release 1.7
layouts.

Release 1.8
-----------

The metal-only revision's 38 listed draws ran on its release 1.8 layout,
GDS 45edd24c and DEF 16cca3b3, the release run's by checksum, in ``make
drc-coverage-metal`` with one to five draws side by side, 12 to 16 minutes
a draw. Every draw passed with 0 violations, and the count fails::

    38 sign-off reports: DRC passed with 0 violations, drawn on this DEF (sha256 16cca3b3e562...)
    together: 38 draws, 214 of 260 windows drawn
    never drawn: 46 windows with 2.21% of the signal wire (9,556.6 um) and 0.69% of the standard cells (321)
    most wire never drawn: 14/1 920 um, 13/1 811 um, 11/2 716 um, 16/0 633 um, 18/0 624 um, 12/3 539 um, 1/4 529 um, 0/4 459 um
    drc_coverage: FAIL, 2.21% of the signal wire never drawn, at most 2%

The seeds were screened on earlier layouts, and no screen of this one was
run. ``make drc-touched-metal`` stopped before its verdict::

    drc_coverage: 1 touched nets have no wire in build/eco/metal/final/owasco_btb.def: ['net5549']

``net5549`` is the output net of the repair buffer ``rebuffer5557``, whose
loads the change moved, and a metal-only change keeps the buffer in place.
The touched-window check was not run further, and the other designs'
listed draws were not run on their release 1.8 layouts.

Release 1.9
-----------

The metal-only revision's 38 listed draws ran on its release 1.9 layout,
GDS 9a2f2683 and DEF 35ef73ec, the release run's by checksum, in ``make
drc-coverage-metal -j 5 DRC_THREADS=3``, about 11 minutes a draw. Every
draw passed with 0 violations, and the count fails::

    38 sign-off reports: DRC passed with 0 violations, drawn on this DEF (sha256 35ef73ecfbb8...)
    together: 38 draws, 210 of 260 windows drawn
    never drawn: 50 windows with 2.30% of the signal wire (9,639.5 um) and 0.82% of the standard cells (377)
    most wire never drawn: 11/2 669 um, 0/4 650 um, 16/0 604 um, 18/0 594 um, 14/3 572 um, 8/7 567 um, 14/1 499 um, 12/3 485 um
    drc_coverage: FAIL, 2.30% of the signal wire never drawn, at most 2%

The seeds were screened on earlier layouts, and no screen of this one was
run. ``make drc-touched-metal`` now reaches its verdict on this layout,
whose drawn nets all carry wire, and fails on two windows::

    66 windows touched by 75 nets and 34 used spares; 38 draws read
    FAIL drc-touched 2 of 66 touched windows drawn by no listed draw: 1/6, 8/7

``make drc-undrawn-metal DRC_UNDRAWN_WINDOWS="1/6 8/7"`` then ran the
flow's deck on one clip a window, 3,630 and 5,162 um2 with a 31 um margin.
The run had a time limit of 40 minutes. Group 1 (window 1/6) finished its
deck in 26 minutes, group 2 (window 8/7) was stopped by the limit, and the
script ended before it judged either window, so whether those two touched
windows are clean is not known. A second ``make drc-touched-metal`` on the
partial stand-in report gave no verdict within a few minutes and was
stopped. The other designs' listed draws
were not run on their release 1.9 layouts.
