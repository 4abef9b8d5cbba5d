Bench for the late changes
==========================

Each late change has a bench patch beside its RTL patch. The bench patch
changes the reference model to the new rule and adds the directed tests,
and it applies with ``patch -p1`` to a copy of the repository root, alone
or after the other one, in the order write slot then stale expansions. The
rules come from the Owasco-BTB interface, section Revisions. The model is
the reference in every build, so the existing runs keep comparing every
output in every cycle, and only their own hand-derived expectations change
where a new rule changes them.

Sign-off takes twelve runs at most and the base already has twelve, so the
new tests join the runs that cover the same ports: ``write_slot`` runs after
``backpressure``, and ``stale_expansions`` after ``offpath`` and ``flush``.
Each test in a run starts from a reset with the agents at their defaults,
and each can still be run alone with ``+test=NAME``.

Write slot
----------

The model lowers ``fetch_req_ready`` in the cycle after a lookup was taken
while the update queue ends the cycle at 6 entries or more, and it drops a
write-back when the count at the start of its cycle is 5 or more.
``be_ready`` keeps its base rule. The bench counts the ready-low cycles of
both readies outside reset and the sweep, and a monitor charges each forced
slot to the entry at the head of the model's queue.

With a lookup in every cycle the expected counts follow from the forcing
rule. A queue that reaches 6 is forced down to 5, one ready-low cycle per
write-back and two per retire update at the head. Eight retire updates sent
back to back from an empty queue therefore cost 6 ready-low cycles. The
sixth entry arrives while the seventh packet is accepted, so held(t) reaches
7 and ``be_ready`` stays low until the head retire update has taken its
read and write slots, which is 4 cycles. When fetch idles in that read slot,
the next slot is one the head cannot use, the write slot comes one forcing
cycle later and ``be_ready`` is low for 5 cycles.

The backpressure test changes where the base expected the queue to stay at
7 with a lookup in every cycle. With four write-backs and a retire update
queued, a second retire update and a fifth write-back arrive together at 5
entries. The write-back is dropped, the queue ends the cycle at 6, and one
forced slot writes the oldest write-back. Twelve retire updates back to
back then hold the queue at 6 and 7 while three calls close their
recordings, so their write-backs are dropped. ``be_ready`` is then low for 3
cycles at a time, and the test asserts the bound of 4. The ``held_refresh`` test keeps at most 3 updates
ahead of its pair, because with 4 ahead the second write-back of the pair
would arrive at 5 entries and be dropped.

At the end of every run the bench reports the longest ``be_ready`` low run
outside reset and the sweep. The run fails above 5 cycles, or above 4 when
fetch presented a lookup in every cycle of the run.

Stale expansions
----------------

The model keeps a 2-bit epoch that a flush advances at the end of its
effect cycle. Every expansion takes the epoch of its merge, and one whose
epoch differs from the current one is removed from its stage or the queue
before the request selection. Two expectations of the flush test change:
a flush accepted in the merge cycle of the call or return leaves the
expansion stale in its mask stage, so only a flush one cycle later lets its
first line out. For the same reason the model reports the first line of a
stale expansion as dropped by a flush, and the first-line record of each
run counts it so. Such a drop never fails a run, because the expansion
belongs to the discarded path.

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Test
     - Run
     - Checks
   * - ``write_slot``
     - ``backpressure,write_slot``
     - With a lookup presented in every cycle: eight retire updates give 6
       ready-low cycles and a 4-cycle ``be_ready`` low run, and leave 5
       entries. The same with fetch idle in the first read slot gives 6 and
       5. Two write-backs ahead of six retire updates give 4 ready-low
       cycles, one per write-back and two for the first update, and a
       2-cycle low run. After four retire updates a write-back enters at 4
       entries and the next one is dropped at 5, with no ready-low cycle.
       One retire update every 42 cycles keeps ``be_ready`` high and gives
       at least 0.95 lookups per cycle over 40 updates, printed as ``FIGURE
       lookups_per_cycle`` (0.9524).
   * - ``stale_expansions``
     - ``offpath,flush,stale_expansions``
     - Three jumps hold the three credits of a pool of 3, so a fourth
       jump's expansion waits in the queue with no free credit. Then 1, 3,
       4 or 5 flushes follow, two cycles or one cycle apart, and the
       credits come back. The waiting expansion sends no line from the
       third cycle after the first flush on, also once four flushes have
       brought the epoch back to its value. A jump after the flushes sends
       its first line two cycles after its prediction.

Both tests fail on the base model, so they only run in builds that contain
their change.

Limits
------

The ready monitors count no cycle between a scan shift and the reset that
follows it, as the other checks of the bench do. The gate-level runs start
from a random state and shift real data through the chains, and the first
monitors counted the queue that a shift leaves behind (``be_ready`` low for
6 cycles in ``idle_start,reset``).

* The end-of-run bound is taken over the whole run. Every sign-off run has
  idle fetch cycles around its resets, so the bound of 4 is checked only by
  the directed cases of ``backpressure,write_slot``.
* No directed case reaches the 4-cycle ``be_ready`` run through a
  write-back that enters at 4 entries beside a retire update. The cases
  reach it with retire updates only.
* The number of write-backs dropped during the retire burst of the
  backpressure test depends on how far the forced cycles delay the scripted
  lookups, so only a nonzero count is asserted there.
