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
while the update queue ends the cycle at 6 entries or more. ``be_ready``
and the write-back drop at 6 keep their base rules. The bench counts the
ready-low cycles of both readies outside reset and the sweep, and a
monitor charges each forced slot to the entry at the head of the model's
queue.

The backpressure test changes where the base expected the queue to stay at
7 with a lookup in every cycle. With four write-backs queued, a retire
update and a write-back entering together at 5 entries leave the queue at
7 for one cycle, and the forced slots then write the two oldest
write-backs, one ready-low cycle each, down to 5 entries. Twelve retire
updates back to back then hold the queue at 6 and 7 while three calls
close their recordings, so write-backs are dropped and ``be_ready`` falls
at 7 held entries, for 9 cycles at most. The ``held_refresh`` test keeps at
most 3 updates ahead of its pair, because at 6 entries the forced slots
would drain the queue before the pair is complete.

Stale expansions
----------------

The model keeps a 2-bit epoch that a flush advances at the end of its
effect cycle. Every expansion takes the epoch of its merge, and one whose
epoch differs from the current one is removed from its stage or the queue
before the request selection. Two expectations of the flush test change:
a flush accepted in the merge cycle of the call or return leaves the
expansion stale in its mask stage, so only a flush one cycle later lets its
first line out. The first-line check of the workload skips an expansion
whose merge cycle took a flush, for the same reason.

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
       ready-low cycles, two per update forced out, and leave 5 entries.
       Two write-backs ahead of six updates give 4, one per write-back and
       two for the first update. ``be_ready`` is never low for more than 9
       cycles in a row. One retire update every 42 cycles keeps
       ``be_ready`` high and gives at least 0.95 lookups per cycle over 40
       updates, printed as ``FIGURE lookups_per_cycle`` (0.9524).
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

Open
----

The write-slot RTL patch drops a write-back when the queue count at the
start of its cycle is 5 or more. The interface, section Revisions, keeps
the drop at 6. The model follows the interface, and the runs ``workload``,
``config`` and ``backpressure,write_slot`` fail in both builds with the
write slot at the first write-back that enters at a count of 5, where the
model expects the forcing cycle that the sixth entry starts.
