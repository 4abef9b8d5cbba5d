Late changes
============

The two late changes are patches of the frozen RTL. Each applies with
``patch -p1`` to a copy of the repository root, alone or after the other.
They touch different files, so either order gives the same RTL. The build
applies ``write_slot_rtl.patch`` first and ``stale_expansions_rtl.patch``
second. The rules that both implement are in the Owasco-BTB interface,
section Revisions, and the reasons in the Owasco-BTB specification, section
Late changes.

The stale-expansion change ships without the write slot. It belongs to the
B0 stepping, while the write slot waits for the back-end team's approval,
and a build with ``stale_expansions_rtl.patch`` alone is complete.

Write slot
----------

The patch changes three modules and adds no register.

* ``owasco_update_queue`` gets the output ``six_or_more``, high when the
  count at the end of the cycle is 6 or more. It is formed from the room
  flags that the back end's ready already uses, with this cycle's write-back
  picking between them last.
* ``owasco_update_queue`` drops a write-back when the count at the start of
  its cycle is 5 or more, in place of 6.
* ``owasco_request_stage`` loads ``fetch_req_ready`` low after a cycle that
  accepted a lookup while ``six_or_more`` was high. The ready stays a single
  flop on the free clock at the west edge.
* ``owasco_btb`` connects the two.

The new path runs from the update queue's end-of-cycle count to the ready
flop. Its latest input is the recorder's write-back, which already ends in
``be_ready`` at the east edge through the same room flags. After the
write-back the new logic is three cells deep (the flag select, the AND with
the fetch handshake and the reset term), and from the queue's own valid bits
the path is 16 to 17 cells deep in synthesis. In the synthesis of both
changes it had 3 ps of slack by the estimate, where ``be_ready`` had -2 ps.

We derived the back-pressure bounds from the RTL and agree with the
interface.

* held(t) never exceeds 7, because only retire updates enter at a count of
  5 or more.
* With a lookup presented in every cycle, ``be_ready`` is low for at most 4
  consecutive cycles. The case is a retire update accepted while a
  write-back enters at a count of 4 and a second retire update enters from
  the packet register. That cycle forces a slot, held reaches 7, and the
  head retire update takes the forced slot as its read slot and the next
  forced slot as its write slot.
* With any pattern of fetch traffic the bound is 5. In the case above the
  fetch unit idles in the head's read slot. The next cycle is then a slot
  that the head cannot use, and the next forcing cycle comes one cycle
  later.

Stale expansions
----------------

The patch changes ``owasco_expander`` and passes the flush into it from
``owasco_footprint``. The epoch advances at the end of the cycle in which a
flush takes effect, as the return-stack clear does.

.. list-table::
   :header-rows: 1
   :widths: 26 8 26 40

   * - Register
     - Bits
     - Clock
     - Holds
   * - ``epoch_q``
     - 2
     - ``clk``
     - epoch in force, 0 after reset
   * - ``compare_epoch_q``
     - 2
     - ``clk``
     - epoch of the expansion in the compare stage
   * - ``mask_epoch_q``
     - 2
     - footprint unit clock (``u_cg_footprint``)
     - epoch of the expansion in the mask stage
   * - ``queue_epoch_q``
     - 2
     - footprint unit clock (``u_cg_footprint``)
     - epoch of every queued expansion

All four sit in ``u_footprint.u_expander``, beside the registers of their
stage on the clock that stage already uses. No clock gate is added.

An expansion in the mask stage whose epoch differs from ``epoch_q`` has no
pending lines, so it is neither selected nor queued. A queued expansion is
kept only while it is current, so every entry written in one cycle carries
the epoch in force then, and the queue needs one epoch field for all four
entries. When that field differs from ``epoch_q`` the whole queue is stale.
It then offers no candidate and keeps no entry. The check gates the queue's
candidate valid and keep bits, which arrive early, and stays out of the
oldest-first pick, which the base starts straight from the valid bits.

The compare stage carries its epoch but is never checked. A lookup that
merges in a flush's effect cycle is off path and starts no expansion, so the
compare stage cannot hold a stale expansion. If it ever did, the mask stage
would drop it a cycle later, before it could send a line.

The expansion started at the merge in the flush's own cycle is stale in its
mask stage and sends nothing. This is the case in which the build differs
first from the base in a run with flushes.

Checks
------

We built the base and the three builds with one or both patches from clean
copies of the repository.

* Verilator lint (``-Wall``) reports nothing new.
* Synthesis with the project's script keeps every base register under its
  name, polarity and clock gate, and adds the eight registers above.
* The base testbench passes on the base. On each patched build its runs
  without flushes or retire pressure pass. The other runs stop at the first
  cycle where a new rule applies: ``fetch_req_ready`` low after a forcing
  cycle, ``be_ready`` or a prefetch after a write-back that is now dropped
  at a count of 5, or a missing prefetch from the expansion of the flush's
  own cycle.
* The ``be_ready`` bounds above and the expander's behaviour after a flush
  rest on the testbench's assertions in the runs that "Bench for the late
  changes" lists. No model check of them is part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Build, synthesis estimate
     - Cells
     - Registers
   * - base
     - 40,237
     - 7,164
   * - write slot
     - 40,396
     - 7,164
   * - stale expansions
     - 40,136
     - 7,172
   * - both
     - 40,239
     - 7,172

The cell counts move by more than the logic that the patches add, because
synthesis draws its mapping anew after any change of the text. The cells
that a late change adds to the frozen layout are counted by the late-change
stage.
