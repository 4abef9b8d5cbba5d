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
the path was 16 to 17 cells deep in release 1.4's synthesis of both
changes, with 3 ps of slack by the estimate, where ``be_ready`` had -2 ps.
In the layout patch of release 1.9 the write-back reaches the ready flop
through the back end's room (the AO32 and its inverter) and the OA21.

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

Layout patches
--------------

Each change is laid into the frozen layout as a patch of its netlist, a
list of edit commands in ``write_slot_edits.tcl`` and
``stale_expansions_edits.tcl``. ``make eco`` runs them on the database that
``make base-freeze`` copied (``flow/eco.tcl``, with the edit commands of
``flow/eco_edits.tcl``), places the new cells beside the cells they connect
to, legalizes them with every base cell locked, routes, sizes and fills.
``ECO_CHANGES`` takes either patch or both, so each change can be built and
proven alone::

    make eco equiv-eco                                    # both changes
    make eco equiv-eco ECO_VARIANT=write_slot ECO_CHANGES=write_slot
    make eco equiv-eco ECO_VARIANT=stale_expansions ECO_CHANGES=stale_expansions

A patch names base cells and registers by their synthesized names and never
a buffer that repair or the hold step added. Where a signal's loads sit
behind such buffers, the edit walks the buffer tree, moves a buffer whole
when all its loads move and the loads one by one otherwise, and removes a
buffer left without loads. The same files therefore apply to every layout
built from the frozen netlist. Constants are folded into the new gates, so
no tie cell is added. The patches were derived by hand from the RTL patches
and the frozen netlist's cones, and each build is proven equal to its
patched RTL by ``make equiv-eco``.

The write-slot patch adds three cells and removes none.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Cell
     - Type
     - Function
   * - ``write_slot_five``
     - AO31x2
     - The queue count is the popcount of the eight valid bits, two sums of
       weight one (``_46291_`` SN and ``_46293_`` SN, both inverted) and
       three carries of weight two, whose inverted majority is
       ``_46295_``. The base drops a write-back at six or more through
       ``_46296_``, the count below six, which every gate of the drop takes
       directly or through the inverter ``_46312_``. The count is below five
       when fewer than two carries are set, or when it is below six with
       both sums low. This gate takes every load of ``_46296_``.
   * - ``write_slot_no_accept``
     - NAND2x1
     - No lookup accepted, from the port's input buffer and the ready
       (``_40828_``, true polarity).
   * - ``write_slot_ready``
     - OA21x2
     - The ready register's next state, high when not blocked
       (``_73656_``) and either no lookup was accepted or the queue ends
       the cycle with fewer than six entries. The back end's ready takes
       that room, the count at the end of the cycle with this cycle's
       write-back below six, from the inverter ``_73675_`` when a retire
       update is accepted, so the six-or-more select of the RTL patch is
       already a net. The gate takes the register's D from ``_73656_``,
       which still drives the back end's ready cone.

The metal-only patch maps the AO31 of the drop onto an AND2 of both sums
low, an AOI21 and an inverter, and the forced slot onto an AND2 of the
fetch handshake and an AOI21 with six or more (``_73674_``, ahead of the
inverter) and the blocked term (``_73497_``), five spares in all.

The stale-expansion patch adds eight registers and 21 gates and removes
nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Cells
     - Types
     - Function
   * - ``epoch_q[1:0]``
     - SDFHx1
     - Epoch in force, on the free clock leaf of the compare stage's valid.
   * - ``compare_epoch_q[1:0]``, ``queue_epoch_q[1:0]``
     - SDFHx1
     - Epoch of the compare stage and of the queue, loaded every cycle, on
       the leaves of the compare stage's valid and of ``queue_valid_q[0]``.
   * - ``mask_epoch_q[1:0]``
     - SDFHx1
     - Epoch of the mask stage, on the leaf of ``mask_base_q[6]``.
   * - ``stale_epoch_toggle0``, ``stale_epoch_carry``,
       ``stale_epoch_toggle1``, ``stale_epoch_clear0``, ``stale_epoch_clear1``
     - XOR2, NOR2, XNOR2, 2 AND2
     - Epoch increment on a flush (``_41812_``, inverted) and clear on reset
       or sweep (``_47986_``, inverted).
   * - ``stale_epoch_true0``, ``stale_epoch_true1``
     - 2 INV
     - The epoch in true polarity for the stage registers, since the scan
       flops drive their inverted output alone.
   * - ``stale_mask_epoch_load0``, ``stale_mask_epoch_load1``
     - 2 AOI22
     - The mask stage's load with the compare stage's valid (``_54356_``).
   * - ``stale_mask_differs0``, ``stale_mask_differs1``, ``stale_mask_idle``
     - 2 XOR2, OR3
     - The mask stage's valid of a current expansion. It takes the 13
       pending gates on ``mask_valid_q``, and ``_73682_`` C, the unit clock
       enable's busy term, keeps the raw valid.
   * - ``stale_queue_differs0``, ``stale_queue_differs1``, ``stale_queue``
     - 2 XOR2, OR2
     - The queue's epoch differs from the one in force.
   * - ``stale_queue_no_candidate``
     - OR2
     - The queue's empty term (``_53198_``) of a current queue, for the
       request selection (``_53220_`` A3 and ``_53648_`` B). The busy term
       of the unit clock enable (``_73683_`` A) keeps the raw term.
   * - ``stale_queue_current0`` to ``3`` and ``stale_queue_idle3``
     - 4 NOR2, OR2
     - Each queue valid bit of a current queue, for the keep and compaction
       logic. Every slot reaches it from the pick's inverter that gives its
       true valid (``_52141_`` to ``_53889_``, ``_52142_`` to ``_53854_``
       and ``_53856_``, ``_52146_`` to ``_53827_`` and ``_53856_``,
       ``_52153_`` to ``_53782_``) and takes a true valid, and slot 3 also
       from the register's inverted output (``_53859_``) and takes an
       inverted one. The pins of the pick stay on the raw bits.

The patch keeps the queue check out of the oldest-first pick, as the RTL
does. The pick's cone holds the valid and started bits alone, and the
search below finds its four selects and the picked entry's started flag in
it. The valid bits leave that cone only through the empty term and the
loads named above, which is where the patch gates them. The stage's setup
slack before repair therefore stays at the base's own (32.6 ps at the
routed base's estimate).

By hand, the write slot needs the threshold of five, the six-or-more
select, the AND of the accepted lookup with it and the ready's AND. In this
netlist the select's complement is a net of the back end's ready, so the
patch takes it and needs no gate for it. The stale expansions need eight
registers, about five gates of epoch increment, two load selects, two
inverters for polarity, six gates of epoch compare and six gates of gating,
29 cells in all. The counts that each build adds, moves, resizes and
removes are in the late-change records of the releases.

Finding the nets of a patch
---------------------------

A patch reuses the base nets that already carry the terms of its new
logic, and ``scripts/net_functions.py`` finds them in a flat netlist that
keeps the synthesized names (``build/flow/synth/owasco_btb.v`` or the
frozen copy). Up to 16 source nets or register pins are taken as free
inputs. Every pattern of them is propagated through the cells that the
sources alone drive, and each net of that cone is given as a truth table,
or as a value per count of asserted sources where it is symmetric. A
target is a count (``count>=5``) or an expression over the sources ``x0``,
``x1`` and so on in Liberty's syntax. The aid lists the nets equal to it or
to its complement, and with ``--pairs`` the pairs of nets that give it
through one AND or OR. A named net that depends on anything but the sources
is refused. ``make net-functions`` runs the aid with the kit's Liberty
files on the arguments in ``NET_FUNCTIONS_ARGS``.

For the write slot the sources are the update queue's eight valid
registers. They drive QN alone, so each is taken inverted::

    make -s net-functions NET_FUNCTIONS_ARGS="--source '!u_update_queue/valid[*]*/QN' \
        --find 'count>=5' --find 'count>=6' --find 'x4^x5^x7' --find 'x3^x4^x7' --pairs"

The cone holds 23 nets beyond the sources, from 20 cells.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Found
   * - six or more
     - ``_46312_`` Y, and its complement ``_46296_`` Y, which the base's
       write-back drop takes
   * - five or more
     - no single net or pair, nor their complements, so the patch builds
       it from ``_46296_``, the two sums and the majority of the carries
   * - ``x4^x5^x7``
     - the complement ``_46291_`` SN, the sum of valid bits 4, 5 and 7
   * - ``x3^x4^x7``
     - no net, because the adder sums bits 4, 5 and 7 and then bits 0, 1,
       2, 3 and 6

``_73500_`` Y is refused, because the write-back drop that it forms also
takes the write-back valid and the copy event. ``make
check-net-functions`` runs the aid on the synthesized netlist against these
answers and that refusal, with the answers kept in
``tests/cases/net_functions/write_slot.txt``. The aid only
proposes nets. The proof of every patch remains ``make equiv-eco``.

For the stale expansions each term had a search of its own, with the
registers named below as sources, taken inverted. The pick's cone, with the
queue's four valid bits as ``x0`` to ``x3`` and its four started bits as
``x4`` to ``x7``, holds 25 nets beyond the sources, from 25 cells::

    make -s net-functions NET_FUNCTIONS_ARGS="--source '!u_footprint/u_expander/queue_valid_q[*]*/QN' \
        '!u_footprint/u_expander/queue_started_q[*]*/QN' --find '!(x0|x1|x2|x3)' --show-cone"

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Target
     - Sources
     - Found
   * - flush
     - ``u_backend/packet_valid``, ``packet_kind[1:0]``
     - ``_41812_`` Y, the complement
   * - clear
     - ``u_reset_sweep/reset``, ``blocked``
     - ``_47986_`` Y, the complement
   * - compare stage's valid
     - ``compare_valid``
     - ``_54356_`` Y
   * - queue empty
     - queue valid and started bits
     - ``_53198_`` Y, which also feeds the busy term of the unit clock
       enable (``_73683_`` A). No net carries its complement. The mask
       stage's valid enters that term at ``_73682_`` C.
   * - pick selects, slots 0 to 3
     - queue valid and started bits
     - ``_52161_``, ``_52159_``, ``_52151_`` and ``_52156_`` Y, and their
       complements ``_52162_``, ``_52160_``, ``_52152_`` and ``_52157_`` Y
   * - started flag of the picked entry
     - queue valid and started bits
     - ``_53644_`` Y
   * - valid bits in true polarity
     - queue valid and started bits
     - ``_52141_``, ``_52142_``, ``_52146_`` and ``_52153_`` Y

The pick's selects were matched against the oldest-first rule computed
over the same eight sources. Every load of a valid bit or of these
inverters outside the cone is a load that the patch gates.

For the forced slot we read the back end's ready cone from the netlist.
The ready register's D is the AO32 ``_73676_``, not blocked (``_73656_``)
and either no retire update accepted (``_73673_``, an OR3 of the kind and
the inverted handshake) with the looser room, or the room ``_73675_``. That
room is taken whatever the retire term, so it is the count at the end of
the cycle with this cycle's write-back below six. The fetch handshake has
no net of its own.

Checks
------

We built the base and the three builds with one or both patches from clean
copies of the repository for release 1.4. The lint and the synthesis
figures below are release 1.9's, on the recorder's full-queue rule of that
release.

* Verilator lint (``-Wall``, with a behavioural stand-in for the kit's clock
  gate cell) reports nothing in the project's RTL, with either patch, both
  or none.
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
     - Flops
   * - base
     - 40,190
     - 7,170
   * - write slot
     - 40,302
     - 7,170
   * - stale expansions
     - 40,158
     - 7,178
   * - both
     - 40,927
     - 7,178

The cell counts move by more than the logic that the patches add, because
synthesis draws its mapping anew after any change of the text. The cells
that a late change adds to the frozen layout are counted by the late-change
stage.
