=================
Integration notes
=================

Owasco-BTB is placed once in every core, beside the fetch-target queue. It
talks to the fetch unit on its west edge, to the L1 instruction cache on its
north edge and to the back end on its east edge. Clock, reset and scan enter
on the south edge. It runs on the core clock alone and keeps no state that
the rest of the core has to save.

These notes list what the neighbours and chip integration must do for the
block to work as the Owasco-BTB interface describes. Port names, packet
formats and cycle numbers are given there.


Fetch unit
==========

The fetch unit issues lookups over ``fetch_req_valid`` and
``fetch_req_ready`` and receives one prediction for each, exactly four cycles
after acceptance. The prediction has no ready, so fetch must be able to take
one in every cycle. In the base revision ``fetch_req_ready`` is high in every
cycle after the sweep.

The block acts on a lookup (pushes and pops its return stack, records and
prefetches) only when the lookup lies on the path that fetch follows. Fetch
keeps the block on that path with these rules.

* After reset, and after every redirect of its own, the first lookup must
  carry ``fetch_req_restart``.
* After any hit, fetch discards the lookups that it issued up to and
  including the cycle in which that prediction leaves, and only then
  requests the next address. For a lookup accepted in cycle c, those are the
  lookups accepted in c+1 to c+4.
* The next address after a hit is the predicted target. After a
  conditional hit it may instead be the next slot, if fetch predicts the
  branch not taken. Any other address is a redirect and needs the restart
  bit.
* After a miss, fetch goes on with the next line and discards nothing.
* On a redirect from the back end, fetch stops issuing lookups and sends its
  restart lookup only after the flush packet has been accepted. A restart
  that overtakes a flush held back by ``be_ready`` would be switched off by
  that flush, and the correct path would then lose its return stack and
  prefetches. The same holds for a restart of fetch's own that is accepted
  in the two cycles before the flush or in the flush's own cycle. It merges
  while the flush keeps the path off, so fetch must restart again after the
  flush.
* Every flush is followed by a restart lookup. The block turns its path off
  at a flush and on again only at a restart lookup, so without one it
  pushes, pops, records and prefetches nothing until fetch next redirects
  itself.

The stall for a back-end redirect also gives the update queue its slots, so
it drains the queue that was holding the flush back.

In the revision with the write-slot change, ``fetch_req_ready`` can be low
after the sweep. Fetch may hold or change its request while ready is low,
because the block samples it only in the cycle of acceptance. Ready falls
for one cycle at a time, never in two cycles back to back, and only while
the update queue holds 6 entries or more (Owasco-BTB interface, section
Revisions). A retire update costs fetch two such cycles and a footprint
write-back one.


L1 instruction cache
====================

Fills
-----

Each fill is one cycle of ``l1i_fill_valid`` with the line address and 16
predecode records. The L1-I must list the records in ascending offset order,
because the block takes the first two conditional branches in record order
and does not check it. A displacement is a signed count of instructions from
the branch. Record types other than conditional (2'b01) are ignored by the
block.

Access stream
-------------

``l1i_access_valid`` carries one beat for each line that the fetch unit
reads from the L1-I, in fetch order. The recorder marks the lines fetched
after each predicted branch from this stream, so a beat must not be left
out or repeated, and a line fetched twice gives two beats. The stream may lag
the predictions by any number of cycles.

A line must appear on the stream only after the prediction of that line's
lookup has left the block. This holds when the fetch unit fetches the lines
that the predictions give it. The recorder arms each recording on the line
of its branch, and a recording exists only from the merge of that lookup,
so an earlier beat would find nothing to arm.

After a flush, lines of the discarded path that were fetched before the
redirect should be left out of the stream where the L1-I can tell them
apart. The block drops every recording at the flush, but such a beat can
still arm and open a recording of the new path when it repeats that
recording's branch line and base (Owasco-BTB interface, section Footprint
recorder).

Prefetch requests and credits
-----------------------------

``l1i_pf0_*`` and ``l1i_pf1_*`` carry up to two line requests a cycle with
no ready. The L1-I must take every request it is offered, and return one
credit on ``l1i_pf_credit`` for each request once it can take another. The
configured pool (at most 15) must not exceed the number of block requests
that the L1-I can hold. It must never return more credits than it has
received requests. After the pool is lowered, the requests already sent
stay outstanding until their credits come back, and the block sends no more
until fewer than the new pool are outstanding. The L1-I must therefore hold
as many requests as the largest pool configured.

The block keeps two credits for the first line of each new footprint. That
line leaves two cycles after its prediction, within the required four, when
the L1-I returns each credit within 8 cycles of the request appearing on its
port (Owasco-BTB specification, section First-line bound). We therefore ask
the L1-I to return a credit when it takes a request into its miss queue,
not when the line arrives. The bound also assumes that fetch does not
redirect itself inside the shadow of a hit and that flushes come at least
five cycles apart. Outside those conditions a first line can leave later.

In the revision with the stale-expansion change, a flush also stops the
footprints of the discarded path: for a flush accepted in cycle f, no line of
an expansion started before it is on the request ports from f+3 on. The
L1-I sees fewer requests after a flush and nothing else changes for it.

When the block is reset, the L1-I must drop the requests that it holds from
the block and return no credit for them. The block's count of outstanding
requests restarts at zero, so a late return would let more requests out than
the pool allows.


Back end
========

The back end sends retire updates, flushes and configuration on one
valid/ready channel, in the order it wants them applied.

* Retire updates name an unconditional branch that was mispredicted, with
  its address, type and target. Where the block predicted an unconditional
  branch and the program has none (a stale entry or a tag alias), the back
  end removes it with update type 2'b00 at that address.
* A flush must follow every back-end redirect, before fetch restarts, and
  every flush must be followed by a redirect of fetch (see Fetch unit).
* The block returns to its reset configuration on every reset. The back end
  must send a configuration packet after each reset if it wants other
  settings.

``be_ready`` falls when the update queue is nearly full, and in the base
revision the queue drains only in cycles where fetch does not issue a
lookup. A flush can therefore wait behind retire updates for as long as
fetch keeps issuing. The fetch rule above bounds that wait, because fetch
stops issuing once it has sent the redirect. In the revision with the
write-slot change the block takes the slots itself, and ``be_ready`` is low
for at most 4 cycles in a row while fetch issues a lookup in every cycle,
and at most 5 with any fetch traffic.


Reset
=====

``rst_n`` is active low and synchronous to ``clk``. The block registers it
but does not synchronize it, so the chip must deliver it from its own reset
synchronizer in the core clock domain. One cycle low is enough.

The block may be reset alone, in the middle of traffic. Both readies fall in
the second cycle after ``rst_n`` goes low. They rise again in the cycle after
the 256-cycle sweep that follows the internal reset.

The block gives its neighbours no other sign of a reset. In the revision
with the write-slot change ``fetch_req_ready`` also falls for update slots,
so a low ready does not tell fetch of a reset, and the L1-I sees nothing at
all. The core's reset controller that drives ``rst_n`` must
therefore tell the fetch unit and the L1-I of every reset of the block, and
they must act as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Neighbour
     - On a reset of the block
   * - fetch unit
     - Discard the predictions of lookups issued before the reset, whether
       they arrive or not. The first lookup after the readies rise carries
       the restart bit.
   * - L1-I
     - Drop the requests held from the block and return no credit for
       them.
   * - back end
     - Consider every packet sent before the reset lost, and send the
       configuration again if it is not the reset one.

A reset of the whole core resets the neighbours too, and nothing further is
needed.


Scan
====

The block has 8 scan chains, from ``scan_in[k]`` to ``scan_out[k]`` on the
south edge. They are stitched after placement, so the RTL view ties
``scan_out`` low and reads no ``scan_in``, and the netlist and the hand-off
views carry the chains. Shift runs on ``clk`` at up to 100 MHz with
``scan_en`` high, and every scan port is timed at 3 ns inside that 10 ns
period.

* The ASAP7 scan flop has an inverting output, so each chain inverts at
  every stage. The chain description delivered with the netlist gives the
  order of the flops and the polarity at each.
* ``scan_en`` opens every clock gate and holds every SRAM enable low, so the
  arrays keep their contents through shift. The arrays are not on the
  chains.
* The chains of the base hold 7,218 flops, 902 or 903 each, among them
  the 57 spare flops, whose D is tied low. They shift like any other flop.
* Capture runs with ``scan_en`` low at the functional clock or slower.
* After scan, the block holds whatever was shifted in, and it must be reset
  before functional use.

``scan_en`` must be held low in functional operation. It drives a buffer tree
inside the block to every scan flop, clock gate and SRAM enable, and the
functional mode times it like any south input (52% of the period after the
mean clock arrival, hold from 0), so its fall before a capture at the
functional clock and its rise after it must meet that budget. The shift mode
holds it high. The functional mode's hand-off constraints and timing models
carry its arcs.


Clock
=====

``clk`` enters on M5 at the middle of the south edge, below the clock spine
between the U-BTB columns. The root buffer stands in the first row above the
pin and drives the four unit clock gates, which stand within 2.4 um of it,
and the tree of the ungated registers and the port gates. There is no second
clock pin, no clock mux and no generated clock.
The same pin carries the 100 MHz scan clock in shift.

The first register of the fetch, back-end, fill and access interfaces is
clocked through a leaf gate of its own, enabled by that interface's valid in
the same cycle: ``fetch_req_valid``, ``be_valid``, ``l1i_fill_valid`` and
``l1i_access_valid``. These gates stand
beside their registers inside the block, not at the pins, and their enables
are timed against the same port budgets as any other input. In the release
1.3 layouts every enable keeps at least 189.6 ps of setup at the slow corner
(``be_valid`` in the 900 MHz grade) and 36.7 ps of hold at the fast corner
(Owasco-BTB specification, section Clocks and modes, gives each gate's place
and slack). The clock trunk from the pin to these gates runs in idle; in the
release 1.4 layouts it drew 71.0 uW in the base and the ECO revision,
81.5 uW in the 900 MHz grade and 107.5 uW in the compact derivative. In
release 1.5 each gate hangs from a tree net nearer the root through a buffer
of its own. On the release 1.5 base its trunk draws 81.6 uW with the root
buffer, counted as in release 1.4 (64.0 uW on the release 1.6 base), its clock
comes 80 to 112 ps ahead of its registers at SS, and every enable keeps at
least 190.3 ps of setup and 89.6 ps of hold; the other designs were not
measured again.

The port budgets count from the mean clock arrival at the block's
registers. The chip clock tree must therefore deliver ``clk`` to the pin
ahead of the neighbours' registers by the block's insertion delay, which the
Liberty view gives as the latency of ``clk``. Inside the block two offsets
are intended and seen at no pin. The fakeram macros are clocked about 32 ps
ahead of the registers that drive them at the fast corner (about 55 to
64 ps at the slow corner), so that their 50 ps hold needs no padding. The
registers behind the four port gates are clocked ahead of the mean, the
earliest of them 44 ps at the slow corner in the base, the ECO revision and
the compact derivative and 37 ps in the 900 MHz grade, so that an input
with no delay outside meets hold with little padding (Owasco-BTB
specification, section Port registers ahead of the mean). Every port
register stays within 5% of the period of the mean, as the limits require,
and the input and output budgets are unchanged.

Clock insertion and skew at sign-off, release 1.5 (limit for the port
registers 5% of the period). The insertion is the mean clock arrival at the
registers, which the port budgets count from. The tree's own spread is read
without the port registers, whose offset ahead of the mean is intended; it
is the flow's route-stage figure of the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Skew
     - Base
     - ECO revision
     - 900 MHz grade
     - Compact
   * - insertion, slow corner
     - 272.0 ps
     - 272.0 ps
     - 222.9 ps
     - 211.9 ps
   * - insertion, fast corner
     - 165.0 ps
     - 165.0 ps
     - 136.1 ps
     - 127.8 ps
   * - tree spread without the port registers, slow corner
     - 23.5 ps
     - 23.5 ps
     - 16.5 ps
     - 17.4 ps
   * - port-register skew, worst corner
     - 43.9 ps
     - 44.0 ps
     - 45.8 ps
     - 56.5 ps

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - supply nets
     - ``VDD`` and ``VSS``, one domain, no power switch
   * - supply pins
     - the M9 straps, north-south, 1.6 um wide, one ``VDD`` and one
       ``VSS`` strap every 21.6 um
   * - layers over the block
     - M1 to M7 signals of the block, M8 and M9 its power mesh. The chip
       routes no signal over the block.
   * - macro power for IR analysis
     - 3 mW for each fakeram_256x64, 2 mW for each other macro (26 mW in
       all)
   * - static IR drop of the block
     - at most 2.5% of the supply on each rail, fed at its M9 pins, as the
       specification gives it and the block's sign-off measures it

The block's sign-off feeds the grid at its M9 pins, so the drop that it
judges runs from those pins to every cell. In the release 1.5 run the base
and the ECO revision reach 1.45% on ``VSS`` and 1.06% on ``VDD``, at the
power of the workload run and with the macro powers above, with M8 straps
at 10.8 um (2.43% and 2.07% with 21.6 um in release 1.2). That leaves the
chip about 1.0% of the supply for its own drop from the bumps to the pins,
which comes on top. The worst points lie at the return buffer macro
(``VSS``) and at C-BTB slot 0 (``VDD``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Power, release 1.5 run
     - Base
     - ECO revision
   * - total on the workload run (typical corner)
     - 59.45 mW
     - 59.52 mW
   * - of which the SRAM macros
     - 50.70 mW
     - 50.67 mW
   * - standard cells idle, clock running
     - 0.832 mW
     - 0.837 mW
   * - standard cells on the workload
     - 8.141 mW
     - 8.267 mW
   * - idle share of full load (limit 15%)
     - 10.2%
     - 10.1%

In idle the clock still runs through the root buffer, the trunk to the port
gates (see Clock) and the free tree, and the free tree with its 343
registers drew about 600 uW of the base's 0.753 mW in release 1.3
(``runs/unit_gates_root.rst``). The longer trunks to the port gates of
release 1.5 raise the base's idle power to 0.832 mW.


ECO revision
============

The revision with both late changes has the same outline, pins, macros,
power grid and clock tree as the base, so its LEF and floorplan data are
interchangeable with the base's. At the ports it differs in the behaviour
given under Fetch unit, Back end and Prefetch requests, and nowhere else:

* ``fetch_req_ready`` can fall for one cycle at a time after the sweep, so
  fetch must honour it.
* ``be_ready`` falls for at most 5 cycles in a row.
* After a flush, prefetch requests of the discarded path stop.

Its scan chains hold 7,226 flops against the base's 7,218. The eight new
flops of the stale-expansion change sit just ahead of base flops of their
own stages, and the chain description of the revision gives their places. Use the revision's own views and chain description,
since the netlist and timing differ from the base's. The views of the two
revisions are built the same way and delivered in separate folders.

The revision is the frozen base with a patch of its netlist for each
change, in ``eco/``: ``write_slot_edits.tcl`` adds 2 cells and removes
none, and ``stale_expansions_edits.tcl`` adds 8 registers and 20 gates.
With both, 38 cells are added (the patches' 30 and 8 hold buffers) and none
removed, and the route stage sizes 17 port input buffers of the base, of
which legalization moves 10. No tie cell is added.
Either change can be built and proven alone, for a stepping that takes the
stale expansions without the write slot::

    make eco equiv-eco ECO_VARIANT=stale_expansions ECO_CHANGES=stale_expansions
    make eco equiv-eco ECO_VARIANT=write_slot ECO_CHANGES=write_slot

The patches apply to any layout of the frozen netlist, so a base laid out
again (for example with the port gates held at their pins) takes the same
files (``runs/eco_patch.rst``).

Metal-only revision
-------------------

``owasco_btb-metal`` has the ECO revision's function and ports and behaves
as it does at every port. It is the base with the same cells in the same
places, only its M1 to M7 wiring changed, so a stepping that keeps the
base's lower masks takes it: the masks of M2 to M7 and V1 to V6 differ from
the base's, and every layer below M1 is the base's. Its eight epoch
registers are spare flops of the base, which keep their names
(``spare_gNN_sdfh_0``) and their places in the chains, so its scan chains
are the base's, flop for flop. Use its own views and chain description,
since its timing differs from the base's. The hand-off set holds the
mapping of each patch cell onto its spare.

900 MHz grade
=============

The 900 MHz grade is the base's RTL laid out anew for a 1,111 ps clock. It
takes the base's place in the core unchanged: the outline is the same, and
every signal pin has the base's layer, shape and place, which the project's
pin check compares with the base's layout. The ports behave exactly as the
base's, one cycle being 1,111 ps. The port budgets are the base's shares of
the period:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Edge
     - Input delay
     - Output delay
   * - west (``fetch_``)
     - 400 ps (36%)
     - 445 ps (40%)
   * - north (``l1i_``)
     - 445 ps (40%)
     - 489 ps (44%)
   * - east (``be_``) and the rest
     - 578 ps (52%)
     - 534 ps (48%)

Each delay is the share rounded up to the next picosecond.

What differs from the base:

* Netlist, placement and clock tree are the grade's own, so its timing
  models, parasitics, netlists and scan chain description must be used in
  place of the base's. The 8 chains hold the base's 7,153 flops in another
  order.
* The grid is the base's (M8 at 10.8 um, M9 with the supply pins at
  21.6 um), so the chip connects to the grade exactly as to the base.
* The clock tree inserts 222.9 ps at the slow corner and 136.1 ps at
  the fast one (release 1.5 sign-off), against 272.0 and 165.0 ps in the
  base.
* Power rises with the clock, and so does the macros' share of the drop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, release 1.5 sign-off
     - Base, 800 MHz
     - Grade, 900 MHz
   * - total power on the workload (typical corner)
     - 59.45 mW
     - 66.67 mW
   * - of which the SRAM macros
     - 50.70 mW
     - 56.84 mW
   * - standard cells idle, and on the workload (own check)
     - 0.832 and 8.141 mW
     - 0.877 and 9.158 mW
   * - idle share of full load (limit 15%)
     - 10.2%
     - 9.6%
   * - static drop at the M9 pins, VSS and VDD (limit 2.5%)
     - 1.45% and 1.06%
     - 1.63% and 1.19%

The drop of the grade is taken with the macro powers scaled to the access
rate (3.375 mW per 256x64 macro, 2.25 mW per other macro). With the base's
grid of release 1.2 (M8 at 21.6 um) the grade dropped 2.71% on ``VSS`` at
the return buffer. It leaves the chip about 0.87% of the supply for its own
drop to the pins.

Compact derivative
==================

The compact derivative is the base's RTL and synthesized netlist laid out
anew in a smaller outline for cores that give the branch predictor less
room. The ports behave exactly as the base's at 800 MHz, with the base's
port budgets. It does not take the base's place: the outline, pin map,
views and grid are its own.

What differs from the base:

* Outline 171.72 x 114.48 um (19,658.5 um2, 78.0% of the base's), core
  167.40 x 110.16 um, 2.16 um inside each edge.
* Pins keep the base's names, edges and layers, at other places (table
  below).
* Placement, clock tree and routing are the derivative's own, so its
  timing models, parasitics, netlists and scan chain description must be
  used in place of the base's. The 8 chains hold the base's 7,153 flops in
  another order.
* The clock tree inserts 211.0 ps at the slow corner and 127.4 ps at the
  fast one (release 1.5 sign-off), against 272.0 and 165.0 ps in the base.
* The M8 straps are at 10.8 um, as in the base, and the M9
  straps, which carry the supply pins, have the base's 21.6 um pitch
  (8 pin shapes of each supply over the smaller die).

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Pins
     - Edge, layers
     - Span (um)
     - Note
   * - ``fetch_req_*``, ``fetch_pred_*``
     - west, M4 and M6
     - y 46.35 to 77.29
     - between the return buffer and C-BTB slot 0, whose M4 blockages
       cover the west edge below 46.3 um and above 88.6 um
   * - ``l1i_fill_*``
     - north, M5 and M7
     - x 18.19 to 54.73
     - over the C-BTB pair and the refill gap between them
   * - ``l1i_access_*``, ``l1i_pf0_*``, ``l1i_pf1_*``, ``l1i_pf_credit``
     - north, M5 and M7
     - x 140.36 to 147.18
     - east of the north macro row, over the recorder and expander
   * - ``be_*``
     - east, M4 and M6
     - y 2.03 to 112.43
     - the whole edge
   * - ``clk``
     - south, M5
     - x 89.62
     - under the clock spine
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5 and M7
     - x 83.09 to 96.14
     - within the spine

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, release 1.5 sign-off
     - Base
     - Compact derivative
   * - total power on the workload (typical corner)
     - 59.45 mW
     - 59.39 mW
   * - of which the SRAM macros
     - 50.70 mW
     - 50.70 mW
   * - standard cells idle, and on the workload (own check)
     - 0.832 and 8.141 mW
     - 0.729 and 8.067 mW
   * - idle share of full load (limit 15%)
     - 10.2%
     - 9.0%
   * - static drop at the M9 pins, VSS and VDD (limit 2.5%)
     - 1.45% and 1.06%
     - 1.46% and 1.21%

The derivative's drop is taken with the base's macro powers (3 mW per
256x64 macro, 2 mW per other macro) over 22% less area. With M8 at 10.8 um
it leaves the chip about 1.0% of the supply for its own drop to the pins, as
the base now does. The worst points lie at the return
buffer (``VSS``) and at C-BTB slot 1 (``VDD``).

Hand-off views
==============

Four designs are delivered: the base, the one with both late changes and
the 900 MHz grade in one outline, and the compact derivative in its own.
Each is handed off as one folder of views with a list of
their SHA-256 sums, so the receiving side can tell which revision a file
belongs to and whether it arrived whole.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents and use
   * - ``owasco_btb.gds``
     - the routed block with the kit's standard-cell layouts merged. The
       fakeram macros have no layout in the kit and stay empty cells of
       their own names, which the chip's merge must fill.
   * - ``owasco_btb.lef``
     - abstract for placement and routing at the top: outline, pins with
       their layers, obstructions on M1 to M9 and the M9 supply straps
   * - ``owasco_btb_synth.v``
     - the synthesized netlist, before scan stitching and layout, the
       reference for an equivalence check against the RTL
   * - ``owasco_btb.v``
     - the netlist of the final layout, with scan, without fill and tap
       cells, for chip netlist assembly and gate-level simulation
   * - ``chains.txt``
     - the scan chain description: flop order and the polarity at each flop
   * - ``owasco_btb_slow.lib``, ``owasco_btb_fast.lib``
     - timing models of the block at the slow (SS, 0.63 V, 100 C) and the
       fast (FF, 0.77 V, 0 C) corner
   * - ``owasco_btb_slow.spef``, ``owasco_btb_fast.spef``
     - extracted parasitics of the final layout for each corner
   * - ``func_slow.sdc``, ``func_fast.sdc``
     - the functional constraints (``clk``) in a standalone form, one file
       for each corner, see below
   * - ``shift_slow.sdc``, ``shift_fast.sdc``
     - the scan shift constraints (``scan_clk``) in a standalone form, one
       file for each corner
   * - ``owasco_btb.limits.toml``
     - the sign-off limits locked for the revision
   * - ``idle_power.txt``
     - result of the project's idle-power check on the revision's final
       netlist
   * - ``flow/``, ``tools/``, ``eco/``
     - the late-change scripts and the RTL and bench patches, in the
       revision with the late changes only
   * - ``README.txt``, ``MANIFEST.sha256``
     - the list of files and their SHA-256 sums

Timing models
-------------

We write one model for each corner, each in a session that has loaded that
corner alone. A model written with both corners loaded takes the slow
clock-to-output at the fast corner as well. Both models are written from the
functional constraints without ``set_driving_cell``, so that no arc carries
the delay of the driver that the block's own constraints assume. Each model
gives the insertion delay of the block's clock tree as the minimum and
maximum clock tree path of ``clk`` (see Clock).

Use the slow model for setup and the fast model for hold. There is no
typical model. The fakeram macros have typical views only, so the block's
constraints derate their delay arcs by 10% each way and grow their setup and
hold checks by 10% at both corners, and every figure that runs through a
macro is an estimate.

Parasitics
----------

The SPEF files are extracted from the final database with the platform's
extraction rules. The platform has one set of rules, which serves both
corners. The files are delivered per corner so that a timing run can read
one for each corner. Read them with the final netlist, not the synthesized
one.

Standalone constraints
----------------------

The project constraints set every port delay against the mean clock arrival
at the block's registers. They source sign-off's arrival procedures, which
measure that arrival on the built tree and name the register nearest the
mean as the reference pin of each delay (``at_mean_arrival``). Chip
integration does not have these procedures, so the hand-off constraints
carry the result as plain numbers against the clock edge at the ``clk``
pin:

* a ``-max`` input delay adds the reference register's late clock arrival,
  and a ``-min`` input delay its early arrival
* a ``-max`` output delay subtracts the early arrival, and a ``-min`` output
  delay the late one
* an output delay also takes back the reconvergence credit that the timer
  gives a path against the reference register. Each port keeps the smallest
  credit of the registers that launch onto it.

The tree is about 100 ps faster at the fast corner than at the slow one, so
no single set of numbers holds at both. Each mode is therefore delivered as
one file for each corner. A file is read with the final netlist, the kit's
Liberty set of its corner and the SPEF of its corner, and with no library
of the other corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - File
     - Mode
     - Corner and parasitics
   * - ``func_slow.sdc``
     - functional, ``clk`` at 1250 ps
     - slow (SS), ``owasco_btb_slow.spef``
   * - ``func_fast.sdc``
     - functional, ``clk`` at 1250 ps
     - fast (FF), ``owasco_btb_fast.spef``
   * - ``shift_slow.sdc``
     - scan shift, ``scan_clk`` at 10 ns
     - slow (SS), ``owasco_btb_slow.spef``
   * - ``shift_fast.sdc``
     - scan shift, ``scan_clk`` at 10 ns
     - fast (FF), ``owasco_btb_fast.spef``

We write each file in a session that has loaded its own corner alone (the
Liberty set and the SPEF of that corner). ``at_mean_arrival`` then picks the
register nearest the mean at that corner, and the reconvergence credits are
measured there too. The reference register can therefore differ between the
corners, and from the one that a session with both corners loaded picks.
With both corners loaded, ``write_sdc`` also named the slow library in every
``set_driving_cell``, and such a file did not read at the fast corner. The
header of each file gives the reference register and its arrivals. For the
base, ``make handoff-base`` at commit f60e4f8 gave
these.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 12 12 18

   * - Corner
     - Reference register
     - Mean arrival
     - Early
     - Late
     - Output credits
   * - slow
     - ``u_footprint/u_region_filter/entry_tag_q[34][18]``
     - 248.77 ps
     - 227.83 ps
     - 269.72 ps
     - 0 to 27.65 ps
   * - fast
     - ``u_footprint/u_region_filter/entry_tag_q[20][27]``
     - 151.69 ps
     - 139.80 ps
     - 163.58 ps
     - 0 to 12.97 ps

Both modes have the same reference register at each corner. A file timed
at the other corner gives slacks that are far off. The base's
``func_slow.sdc`` timed at the fast corner gave a worst hold slack of
-76.4 ps on the output paths, where the project constraints give 26.7 ps,
and ``func_fast.sdc`` timed at the slow corner gave -54.8 ps on the input
paths against 33.2 ps.

Every file is checked when it is written. A fresh session of the same
corner reads it on the same database and parasitics, without sign-off's
procedures, and compares it with the project constraints read at that
corner. The check fails unless all of these hold:

* the file reads without a warning or an error, and contains no ``source``,
  no procedure, no call of the arrival procedures and no built-tree flag
* the parasitics read without a warning on the database
* the worst setup and the worst hold slack agree within 1 ps over all paths,
  over the paths from the inputs and over the paths to the outputs

The base passed at both corners in both modes with no difference at all.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Worst setup, project
     - Worst setup, standalone
     - Worst hold, project
     - Worst hold, standalone
   * - func
     - slow
     - 74.334 ps
     - 74.334 ps
     - 30.348 ps
     - 30.348 ps
   * - func
     - fast
     - 374.249 ps
     - 374.249 ps
     - 10.083 ps
     - 10.083 ps
   * - shift
     - slow
     - 6596.322 ps
     - 6596.322 ps
     - 30.348 ps
     - 30.348 ps
   * - shift
     - fast
     - 6770.653 ps
     - 6770.653 ps
     - 10.083 ps
     - 10.083 ps

The worst slacks of the input paths and of the output paths alone were also
equal in every file. At the slow corner the input and output figures lie up
to 0.14 ps from those of a session with both corners loaded, because that
session picks another reference register.

Building the views
------------------

``make handoff-base`` builds the base's folder in ``build/handoff/base``,
``make handoff-eco`` that of the revision with the late changes in
``build/handoff/eco``, and ``make handoff`` both. Each target depends on the
files it copies, so a missing or stale view is first made by its own rule.
It rebuilds nothing else of the layout. The folder is copied afresh at every
call, and the standalone constraints are written again only when the
database, the parasitics or the project constraints change. With the views
already written, each of the eight constraint files took 2 to 3 s to write
and check, and ``make handoff`` took about 25 s for both revisions.

The idle-power result is not made by these targets. They take the result
file of ``make check-idle-power`` and stop with a message when it is missing.
That check writes to the same file for either revision, so
``IDLE_POWER_RESULT_BASE`` and ``IDLE_POWER_RESULT_ECO`` name the file for
each folder, and both default to the check's own output. The target notes a
result that is older than the revision's final netlist.
