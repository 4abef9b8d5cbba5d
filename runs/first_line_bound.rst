First-line bound
================

The requirements bound every first prefetch of a hit at 4 cycles after its
prediction. The specification (section First-line bound) holds the bound
under three conditions: every credit back within 8 cycles, on-path hits
merging at least five cycles apart, and no pool decrease pending. Until this
run the testbench deleted an expected first line whenever the model had no
free credit in the cycle before. That is exactly the case in which a first
line waits, so no late or dropped first line was ever reported, and the
credits run's floor of checked first lines had been lowered to 6.

Bench change
------------

The model now logs, for each expansion that an on-path hit starts, the cycle
in which its first line is selected, or that it was filtered, dropped by a
full expansion queue, dropped by a flush (ECO revision) or dropped with
prefetch switched off. The bench follows every one of them to
``l1i_pf0_*`` and counts first lines on time (at most 4 cycles after the
prediction), late ones with the worst lateness, and drops by cause, in every
run that checks first lines.

A first line is judged 40 cycles after it is tried. It is inside the
conditions when every request outstanding at that time came back within 8
cycles (by the return that the bench drove for that request), the merges
that started expansions in the 10 cycles before and its own are at least 5
cycles apart, no first line selected in those 10 cycles left late, and no
pool decrease took effect in them. Inside the conditions a first line must
leave exactly two cycles after its prediction, and a late one, a drop by a
full queue or a line that never leaves fails the run. Outside them it is
counted and reported. Drops by a flush, a reset or prefetch off never fail a
run, since the expansion belongs to the discarded path. The counting rule of
the last condition (any decrease in the 10 cycles, not only one that leaves
more requests outstanding than the new pool) is stricter than the
specification's, and no case was built that tells the two apart.

Directed cases in ``bench test=credits``
----------------------------------------

* Inside the conditions: three groups of 12 calls with full footprints,
  hits 5 or more cycles apart, at pool 3 with credits back after exactly 8
  cycles, pool 4 with 1 to 8 cycles and hits 5 to 8 apart, and pool 8 with
  8 cycles. All 36 first lines leave two cycles after their predictions,
  and the run asserts 12 of 12 per group. A fourth group with credits back
  after 9 cycles is only reported; no first line waited in it.
* The specification's miss: six calls whose targets lie in six regions
  that the filter does not hold, pool 3, every credit back exactly 8 cycles
  after its request is on the port, and six restart lookups in consecutive
  cycles that each hit one call. The first lines leave 2, 2, 2, 10, 10 and
  10 cycles after their predictions, and the run asserts these figures.

The credits run checks 115 first lines against the floor of 12.

Measured outside the conditions
-------------------------------

``bench test=first_lines`` (not one of sign-off's runs) sends 2,000 lookups
that redirect fetch 1 to 10 cycles apart and hit, then 8,000 cycles of
program traffic, at pool 3. The table sums seeds 1 to 5 of the redirect
part, run in the simulator on the base RTL at 9be7845 with
``+test=first_lines +pool=3 +credit_min=A +credit_max=B +seed=N``. The
rows for credits back within 8 cycles were run again at 898ae0c, with the
recorder's full-queue mend, and at 9b31677, with its lagging-stream mend,
and came out the same in every column and in every bin below:

.. list-table::
   :header-rows: 1

   * - Credits back after
     - First lines
     - Inside the conditions
     - Late (over 4 cycles)
     - Worst (cycles after prediction)
     - Dropped by a full queue
   * - 1 to 8 cycles
     - 9,574
     - 4,255
     - 176
     - 15
     - 2
   * - exactly 8 cycles
     - 9,781
     - 4,032
     - 644
     - 18
     - 4
   * - 8 to 30 cycles
     - 9,820
     - 5
     - 5,962
     - 43
     - 2,292

Cycles after the prediction, credits back after exactly 8 cycles: 2 cycles
8,625, 3 cycles 288, 4 cycles 220, 5 to 8 cycles 504, 9 to 18 cycles 140.
With 1 to 8 cycles: 2 cycles 9,143, 3 and 4 cycles 253, 5 to 8 cycles 166,
9 to 15 cycles 10. No first line inside the conditions left late in any of
these runs.

The program part is milder. With credits back within 8 cycles its 346 first
lines all left at two cycles, and with 8 to 30 cycles 6 of 390 were late,
the worst at 10 cycles, none dropped. On the ECO revision's RTL the redirect
figures are the same, and the program traffic loses 101 of 450 first lines
to flushes (stale expansions), none to a full queue. Sign-off's credits run
(400 redirecting hits, pool 3, credits within 8 cycles) gave 379 first lines,
177 inside the conditions, 2 late, the worst 5 cycles. Random seeds 1 to 12
pass with the judgement on, the worst first line at 13 cycles, outside the
conditions.

Result
------

The block meets the requirement's 4 cycles only under the specification's
three conditions, and no design that keeps to its credits can do better for
all traffic, since a pool of 3 cannot pay for six first lines within 8
cycles. The miss stands in ``signoff/pending`` as ``first-prefetch-bound``
and in the README's targets table.
