========================
Owasco-BTB specification
========================

Owasco-BTB is the unconditional branch target buffer of one core's front
end. It predicts the calls, jumps and returns of one fetch block per cycle
for the decoupled fetch unit, and it prefetches the instruction lines that
were fetched after each of those branches the last time it ran. A small
conditional-branch table and a return stack complete the prediction. The
chip has one Owasco-BTB per core, each placed beside its fetch-target queue.

The block is flat (``owasco_btb``), runs on one clock and holds eleven SRAM
macros. It is built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V,
100 C) and is planned at about 48,000 placed cells.

What the block shows at its ports, cycle by cycle, is fixed in the
Owasco-BTB interface. This specification gives the structure behind it, the
reasons for the rules, the floorplan, the clocking and the budgets. Rules
that the testbench checks are stated there once and cited here by section.


Structure
=========

We split the block into four parts that meet at the arrays.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Part
     - Function
     - Clock gate
   * - Lookup pipeline
     - request register, access select, read-stage compares, merge, return
       stack, path tracking, prediction register
     - ``u_cg_lookup`` (also every SRAM clock pin)
   * - Update path
     - back-end packet register, update queue, victim choice, copy events,
       C-BTB refill
     - ``u_cg_update``
   * - Footprint path
     - recorder, expander, region filter, prefetch credits
     - ``u_cg_footprint``
   * - Configuration
     - the six configuration fields
     - ``u_cg_config``

Every SRAM sits behind a wrapper (``owasco_sram_256x64``,
``owasco_sram_256x32``, ``owasco_sram_128x64``) whose macro instance is
``u_macro``, and every clock gate behind ``owasco_clock_gate``. The wrappers
carry their own behavioural models of the macros. A model overwrites the
word on a write and gives defined read data only in the cycle after a read,
and the design never uses read data from any other cycle. The kit's own
models OR a write into the old word and return X while disabled, so they are
not used.


Addresses and arrays
====================

Addresses are 46-bit byte addresses. Instructions are 4 bytes and lines 64
bytes, so a fetch block is one line of 16 slots, named by the 4-bit offset
addr[5:2]. A lookup predicts the first branch of its line at or after its
start offset. The set and tag functions are given in the Owasco-BTB
interface, section Encodings.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 10 40

   * - Array
     - Macro
     - Count
     - Sets
     - Word (bit 0 is the LSB)
   * - U-BTB entry, one per way (``u_way0_entry`` to ``u_way3_entry``)
     - fakeram_256x64
     - 4
     - 256
     - [63] valid, [62:61] type, [60:45] tag16, [44:1] target[45:2], [0]
       spare, written 0
   * - U-BTB footprint, one per way (``u_way0_footprint`` to
       ``u_way3_footprint``)
     - fakeram7_256x32
     - 4
     - 256
     - [11:0] call footprint, [23:12] return footprint, [27:24] offset,
       [31:28] allocation stamp
   * - C-BTB slot 0 and slot 1 (``u_cbtb_slot0``, ``u_cbtb_slot1``)
     - fakeram7_128x64
     - 2
     - 128
     - [63] valid, [62:48] tag15, [47:44] offset, [43:0] target[45:2]
   * - Return buffer (``u_return_buffer``)
     - fakeram7_256x32
     - 1
     - 256
     - [31] valid, [30:4] tag27, [3:0] offset

The U-BTB holds 1,024 calls, jumps and returns in 4 ways of 256 sets. One
line can hold several unconditional branches, so two ways of a set can carry
the same tag with different offsets. An entry is therefore named by set, tag
and offset, and no allocation makes two ways with the same tag and offset.
The offset of an entry lives in its footprint word, so every U-BTB read reads
both macros of each way. The entry macro then has room for the full 44-bit
target and a 16-bit tag.

Replacement uses the 4-bit allocation stamp. Only the allocated way is
written with a new stamp, so no write ever touches a way other than the one
it allocates or updates. The victim is an invalid way, else the way whose
stamp is oldest against a 4-bit allocation counter.

The C-BTB is direct-mapped on 128 lines. Each macro is one branch slot of
the line (the first and the second conditional branch), and a refill writes
both macros of a set at once. Branches past the second of a line are not
predicted. The return buffer holds returns by location only, because a
return takes its target from the return stack. Every return that the U-BTB
allocates is written to the return buffer as well, so a return whose U-BTB
entry has been replaced is still found.

SRAM contents are undefined at power-up, so after every reset a sweep writes
each set of every array invalid (see Reset).


Lookup pipeline
===============

A lookup accepted in cycle c passes the stages below and leaves four cycles
after its acceptance, as the requirements allow. The pipeline never stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Work
   * - c
     - request
     - handshake at the west edge, address captured in the request register
   * - c+1
     - access
     - tag16, tag15, tag27 and the start offset are formed and registered,
       while the access select drives the address and enable of all eleven
       macros from the request register
   * - c+2
     - read
     - SRAM read, tag and offset compare of every way, lowest-offset pick,
       C-BTB and return-buffer compares, result into the read-cycle register
   * - c+3
     - merge
     - candidate merge, return-stack target, on-path check, side effects,
       copy events applied to the captured footprint word
   * - c+4
     - output
     - ``fetch_pred_*`` from the prediction register at the west edge

The read stage carries the block's critical path. The eight U-BTB macros
return 384 bits to the compare and select. We split it by channel (see
Floorplan). Each channel compares the tag and offset of its two ways and
picks the lower qualifying offset. The final stage compares the two channel
winners' offsets in parallel with the select of their data, then picks one
ahead of the read-cycle register. The tags and start offset of the lookup
come from registers formed in the access stage, so the read stage starts on
the SRAM outputs.

The merge stage has a whole cycle for the three-way merge, the return
target, the path check and the side effects. It also applies the copy
events of its own cycle and of the cycle before to the captured footprint
word, because the word was read two cycles earlier.

Return stack
------------

The return stack has 8 entries. Each holds the return address (bits
[45:2]), the set, way and offset of the call, its 32-bit footprint word and a
word-valid bit. A return pops it and uses the word to record and expand the
return footprint of that call. An empty stack leaves a U-BTB return with its
stored target, and a hit in the return buffer alone is then not reported.

On-path tracking
----------------

The fetch unit sends the next line every cycle, so the three lookups behind
a taken prediction are normally off the path that fetch follows. If they
acted, a return in the next line could pop the entry of the call just
predicted and close its recording. The merge stage therefore keeps the
addresses that the last on-path prediction allows next, and only lookups
that match one of them, or that carry ``fetch_req_restart``, have side
effects. An on-path hit also puts the next four merge cycles in its shadow,
so a lookup that fetch discards cannot act even if its address happens to be
allowed. A flush ends the path until the next restart. The rules are in the
Owasco-BTB interface, section Lookup.


Update path
===========

The back-end channel carries retire updates, flushes and configuration in
one in-order stream. Retire updates name an unconditional branch that was
mispredicted (branch address, type and target) or a false hit to remove
(type invalidate). They enter an 8-entry update queue together with the
footprint write-backs of the recorder. The queue is the only writer of the
U-BTB and the return buffer and serves its head alone, so updates take effect
in order.

All arrays are single-port, and each cycle makes at most one array access.
An access by the update path takes a cycle in which no lookup needs the
arrays, which in the base revision means a cycle after one in which fetch
presented no lookup. ``fetch_req_ready`` then stays high after the sweep, and
the block takes a lookup in every cycle. The price is back-pressure on the
back end. ``be_ready`` falls when the queue holds 7 entries, counting a retire
update already accepted, and a flush or configuration packet then waits too.

* A retire update is a read-modify-write in two slots. Its read slot sends
  the branch address down the lookup datapath as an internal lookup that
  matches valid, tag and offset exactly, so another branch of the same line
  is never taken for it. The interface carries no way, so the read cannot be
  skipped. The write slot writes the matched way or the victim, and the
  return buffer for a return.
* A footprint write-back takes one slot. It writes the 32-bit word that the
  recorder captured at prediction, with the new footprint in it, to the set
  and way that it holds. No read is needed.
* A retire write to a way cancels the queued write-backs, recordings and
  return-stack words of that way. A completed write-back refreshes the other
  copies of its word, so a later write-back of the other footprint cannot
  undo it.
* Write-backs are dropped while the queue holds 6 or more entries, so
  footprints never hold retire updates back.

The C-BTB is refilled from the predecode records that come with each L1-I
fill. The fill register holds one fill. Its two slot words are formed in the
next cycle into a pending-refill register, and a newer fill replaces a
refill not yet written, which only costs a later miss. The pending refill
takes the slots that the queue head leaves. The cycle rules, the victim
choice and the copy events are in the Owasco-BTB interface, sections Update
path and Copy events.


Footprint path
==============

The recorder works from the L1-I access stream, which runs behind the
predictions because fetch is decoupled. Each on-path call or jump that hits,
and each on-path return with a valid stack word, queues a pending recording:
kind, base line, set, way and the captured footprint word. The head opens
when the access stream reaches its base line and marks line base+1+i
(i = 0 to 11) when that line is fetched within the configured window. It
closes at the end of the window, or when the stream reaches the base line of
the next recording, and a pending head whose base is passed over is dropped.
A closed recording whose footprint changed queues a write-back.

The expander turns the footprint of each on-path call, jump or return into
prefetch requests. It sends the base line first and then the marked lines,
two per cycle at most, on ``l1i_pf0_*`` and ``l1i_pf1_*``, and a queue of 4
expansions holds the rest. The first line of a new expansion goes ahead of
the remaining lines of older ones.

The region filter has ``FILTER_ENTRIES`` entries (48 planned, 32 to 64
accepted), each a 36-bit region tag (16 lines, 1 KiB) and a 16-bit mask of
lines already sent. A footprint spans at most two regions, so each expansion
compares every entry against two region tags in one cycle (the compare
stage). The matching masks then drop lines that were sent, in the next cycle
(the mask stage), which also runs the request selection. Keeping the two
apart keeps the 48-entry compare and the mask OR out of one cycle.

First-line bound
----------------

Requests are paid for by credits from a pool of 3 to 15, and the L1-I
returns them on ``l1i_pf_credit``. Lines after the first of an expansion are
sent only while at least 3 credits are free, so two credits stay in reserve
for first lines. A first line is on the port two cycles after its prediction
whenever a credit is free. It waits only when earlier first lines hold both
reserve credits.

On-path hits merge at least five cycles apart, because of the shadow, unless
fetch restarts in between. A credit returned in cycle u serves a request
selected in u+2. If the L1-I returns every credit within R cycles of the
request appearing on its port, the first line selected ten cycles earlier
has freed its credit by the time a new first line is selected when R <= 7.
At most one reserve credit is then held, and every first line leaves two
cycles after its prediction. With R <= 9 it leaves within four, which is the
requirement's bound. The exact selection and credit rules are in the
Owasco-BTB interface, section Expander, region filter and credits.


Back end and configuration
==========================

Each packet on the back-end channel takes effect in the cycle after its
acceptance. A flush ends the path, empties the return stack and drops the
recordings, because all three describe the discarded path. It leaves the
update queue alone, since retire updates are correct whatever path follows,
and in the base revision it also leaves queued expansions alone.

Configuration sets the U-BTB, C-BTB, prefetch and recorder enables, the
recorder window and the credit pool, all in one packet. A pool change moves
the free count by the difference and clamps it to the new pool. The packet
formats, the reset values and the effect of each change on work in flight
are in the Owasco-BTB interface, sections Back-end channel and Where requests
meet.


Reset
=====

``rst_n`` is synchronous and active low. It is registered in a two-stage
pipeline, and the second stage is the internal reset that clears every
control register. No flop has an asynchronous reset, because no ASAP7 scan
flop has one. Data registers behind a cleared valid bit need no reset.

The readies ``fetch_req_ready`` and ``be_ready`` are cleared from the first
stage. They are therefore low in every cycle in which any logic behind them
is in reset, and they stay low through the sweep. Clearing them from the
second stage would leave them high in the first cycle of internal reset, and
a lookup or packet accepted then would be lost without a trace.

Reset clears the configuration to its reset values, empties the return
stack, the update queue, the recorder queue and the expansion queue, turns
the path off, clears the filter and the pending refill, sets the free-credit
count to the pool and the allocation counter to 0. The lookups in the
access, read and merge stages in the first cycle of internal reset lose their
predictions. The prediction that is on the port in that cycle is still
delivered.

The minimum reset length is one cycle of ``rst_n`` low. One cycle of the
second stage clears every register, the sweep needs no reset to run, and the
readies stay low from the first stage until the sweep ends, so nothing
relies on a longer reset. The sweep starts in the cycle after the internal
reset ends and writes set i of all eleven macros in its cycle i, with all-zero
data. It takes exactly 256 cycles (the 128-set C-BTB macros see sets 0 to 127
twice). Both readies rise in the cycle after the last sweep write. Fills,
access beats and credit returns are ignored through reset and the sweep, and
the credit count is held at the pool. The cycle-exact sequence is in the
Owasco-BTB interface, section Reset.


Clocks and modes
================

The block has one clock port, ``clk``. In the functional mode (``func``) it
carries ``clk`` at 1,250 ps, with 35 ps of setup and 10 ps of hold
uncertainty. In scan shift (``shift``) the same port carries ``scan_clk`` at
10 ns with ``scan_en`` high. There is no second clock port and no clock mux.

The clock enters at the south edge under the spine between the U-BTB way
columns, and the root buffer and all four unit clock gates sit in the spine.
Each unit enable comes straight from one flop that is set one cycle ahead
from the pipeline's own registered valids. A gate near the root sees an
early clock, which leaves its enable little time, so no logic may follow
that flop.

A register that captures a port transfer cannot know a cycle ahead. Each
port's first register therefore sits on a leaf gate of its own, enabled by
that port's valid in the same cycle (``u_cg_fetch_port``, ``u_cg_be_port``,
``u_cg_fill_port``, ``u_cg_access_port``). A leaf clock arrives late, which
leaves that enable most of the cycle. Valid bits, the reset pipeline, the
readies, the credit counter and a few small registers stay on the free
clock. Synthesis may add bank-level gates below the unit gates. At least 90%
of all flops must be behind a gate, and the idle block (clock running, no
traffic) may draw at most 15% of its full-load standard-cell power. Every
gate's test enable is ``scan_en``.

The SRAM clock pins hang on the lookup gate and arrive 20 to 40 ps before the
registers that drive their inputs. The fakeram needs 50 ps of hold at every
corner, and a late SRAM clock would add that hold to all 652 macro inputs,
about 1,300 buffer cells. The read cycle gains the time and the access cycle
pays it.


Scan
====

Every functional flop becomes a scan flop on one of 8 chains, from
``scan_in[k]`` to ``scan_out[k]``. The flops are swapped to their scan twins
after the floorplan and stitched by location after a first global placement,
so the RTL ties ``scan_out`` low and reads no ``scan_in``. The ASAP7 scan flop
has an inverting output only, so each chain inverts at every stage, and the
chain order with its inversions is written out with the netlist. Chains are
balanced to within one flop.

``scan_en`` holds every SRAM enable low during shift (inside each wrapper),
so the arrays keep their contents, and it opens every clock gate. It is held
at 0 by case analysis in the functional mode, and the shift mode has
constraints of its own (Integration notes, section Scan).


Timing budgets
==============

Read cycle
----------

The read cycle runs from the SRAM clock to the read-cycle register. The
fakeram views are typical-only, so the SRAM delay takes a 10% derate and the
figures that rest on it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Read cycle, slow corner
     - ps
   * - SRAM clock to read data (218 ps typical, plus 10%)
     - 240
   * - farthest macro pin to its channel
     - 30
   * - tag and offset compare, lowest-offset pick in the channel
     - 220
   * - channel select, offset compare of the two winners, crossing of the
       back-to-back columns, final select
     - 350
   * - register setup, uncertainty and 5% OCV
     - 120
   * - total
     - 960 of 1,250

The crossing is the channel-B winner travelling about 70 um on M6 over the
way-2 column, the spine and the way-1 column to the final select beside
channel A. The 290 ps left over cover the estimates, and we keep at least
100 ps of slack on the read-cycle register after placement. The early SRAM
clock adds another 20 to 40 ps that the table does not count.

Access cycle
------------

The access cycle runs from the request register through the address and
enable select to the pins of eleven macros spread over about 150 um. The
select terms come straight from registers, so the select is two or three
gates deep.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Access cycle, slow corner
     - ps
   * - request register clock to output
     - 60
   * - address and enable select
     - 90
   * - repeaters and wire to the farthest macro pin
     - 250
   * - SRAM setup (50 ps typical, plus 10%)
     - 55
   * - SRAM clock ahead of the launching registers, at most
     - 40
   * - uncertainty and 5% OCV
     - 60
   * - total
     - 555 of 1,250

The write-slot change adds gates to this select (see Late changes). The base
therefore keeps at least 150 ps of slack on every SRAM address and enable
pin, which the table leaves with ample room.

Ports
-----

Every input goes to a register at its edge and every output comes from one.
Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Edge
     - Input delay
     - Left inside
     - Output delay
     - Left inside
   * - west (``fetch_*``)
     - 450
     - 800
     - 500
     - 750
   * - north (``l1i_*``)
     - 500
     - 750
     - 550
     - 700
   * - east (``be_*``)
     - 650
     - 600
     - 600
     - 650
   * - south (``rst_n``, scan)
     - 650
     - 600
     - 600
     - 650

All figures are in ps, minimum delays are 0, every input is driven by a
BUFx2 and every output carries 5 fF. The inside share holds the pin wire,
the register's setup or clock to output, and the uncertainty. The east edge
is tightest, because the back end is far away, so the packet register and
``be_ready`` sit against the east pins.

Footprint path
--------------

The compare stage fans the two region tags out to every filter entry and
forms 2 x ``FILTER_ENTRIES`` 36-bit equalities. The mask stage ORs the matching
masks of each region, aligns the 32 bits to the base, picks the lowest two
pending lines and checks the credits before the prefetch registers. Both are
held to one cycle each, with the filter kept next to the expander under the
prefetch pins.


Size
====

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Estimate (cells)
   * - region filter, 48 entries
     - 13,000
   * - lookup, return stack, merge, path tracking
     - 6,500
   * - update queue, back end, configuration
     - 5,000
   * - C-BTB refill (fill register of 441 bits)
     - 3,000
   * - recorder with its pending queue, expander
     - 4,000
   * - scan, clock tree, repair and hold buffers
     - 10,000 to 15,000
   * - total
     - 41,500 to 46,500

About one cell in eight is a flop (about 6,400, of which 2,544 are in the
filter at 48 entries). At an average of 0.125 um2 a cell, between a NAND2 and
a scan flop, 48,000 cells take 6,000 um2. The first synthesis counts the
cells, and ``FILTER_ENTRIES`` is then set between 32 and 64 to bring the
placed count nearest 48,000. If the count is still far off, the planned size
is corrected.


Floorplan
=========

Outline
-------

The eleven macros take 5,287 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Pin edge
   * - fakeram_256x64
     - 16.72 x 42.0
     - 4
     - 2,809
     - west, M4
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 5
     - 1,756
     - west, M4
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - 722
     - west, M4

With 6,000 um2 of cells, the core at 46% utilization (cells and macros over
the core) is 11,287 / 0.46 = 24,537 um2. A 3:2 core with the long side north
is then 191.9 x 127.9 um, so the first estimate is 192 x 128 um. The die adds
a margin of 1.08 um on every side, and its height is rounded up to a
multiple of 2.16 um, the least common multiple of the row height (0.27 um)
and the macro pin pitch (0.048 um), so that rows and macro pins line up. The
outline is fixed at RTL freeze from the measured cell area and is not changed
by the late changes.

Regions
-------

The figures below are core coordinates for the first estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west strip
     - 0 to 36
     - 0 to 88
     - return buffer (south-west corner, MY, pins east), request and
       prediction registers, merge, return stack, path tracking
   * - U-BTB
     - 36 to 167
     - 0 to 88
     - four way columns, channels A and B, clock spine
   * - east strip
     - 167 to 192
     - 0 to 88
     - back-end packet register, configuration, update queue
   * - north band
     - 0 to 192
     - 88 to 128
     - C-BTB pair with the fill register and refill between them (over
       channel A), region filter and expander under the prefetch pins,
       recorder in the north-east beside the access pins

Each U-BTB way is a column of its 256x64 macro with its 256x32 macro above
it, pin edges flush with the channel. The upper macro starts at 43.2 um (the
42 um macro height rounded up to the 2.16 um grid), so a column is 85.2 um
tall. Ways 0 and 2 are MY (pins east), ways 1 and 3 R0 (pins west), so
ways 0 and 1 face each other across channel A and ways 2 and 3 across
channel B, and the backs of ways 1 and 2 meet at the spine. MY mirrors x
only, so bit k of two facing macros sits at the same height and each
channel works as a bit-sliced datapath. Macros stay at R0 or MY so that
their M4 supply bars stay horizontal. Every macro has a 2.16 um halo with
no rows.

The C-BTB macros sit flush with the core top, slot 0 MY and slot 1 R0,
facing each other across a 28 um gap that holds the refill logic. The fill
register's 441 bits come straight down from the north pins into that gap.

Channel and spine widths
------------------------

Channel A is the busier one. It takes from its north end the shared write
data (96 bits), the set address (8), the enables and write strobes of its
four macros (8), and the lookup tag and start offset (20), and it sends the
read result (about 100 bits) north to the merge, about 230 wires in all.
Channel B sends its result across the columns instead. The vertical layers
give about 63 tracks per um (M3 at 0.036 um, M5 at 0.048 um less its straps,
M7 at 0.064 um). We count a quarter of them free for long wires, because
pin access of the channel's own cells takes most of M3, and 230 wires then
need 14.5 um. The two halos add 4.3 um, so a channel needs about 19 um. We
make each channel 24 um wide, and the extra 5 um (about 400 um2 beside the
select) hold the free sites for the write-slot change and any hold buffers
at the macro inputs. The U-BTB is then 4 x 16.72 + 2 x 24 + 16 = 130.9 um
wide.

The spine is 16 um wide. After its two halos, 11.7 um of rows hold the clock
root buffers, the four unit gates with their enable flops, and the clock
trunk going north.

Routing
-------

Signals use M1 to M7, and M8 and M9 carry power only. The fakeram macros
block M1 to M4, and over them M5 and M7 run north-south, so M6 is the only
east-west signal layer above the macro columns. East-west buses (write
data, return-buffer and configuration traffic, results going west)
therefore run through the north band, where M2, M4 and M6 all run east-west,
and enter the channels from their north ends. Only the channel-B result
crosses the way-1 and way-2 columns, on M6.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 46 10 16 16

   * - Edge
     - Ports
     - Pins
     - Layers
     - Mean spacing
   * - west
     - ``fetch_req_*`` (49), ``fetch_pred_*`` (54)
     - 103
     - M4, M6
     - 0.8 um
   * - north
     - fill (441), access (41), prefetch (82), credit (2)
     - 566
     - M5, M7
     - 0.34 um
   * - east
     - ``be_*``
     - 100
     - M4, M6
     - 1.3 um
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (8), ``scan_out`` (8)
     - 19
     - M5, M7
     - 0.8 um

West pins stay above the return buffer, whose M4 blockage covers the lowest
45 um of the west edge, so they spread over about 83 um. South pins stay within
the spine's width, with ``clk`` on M5 at its centre. On the north edge one
pin every 0.34 um is one in seven M5 tracks or one in five M7 tracks, which
leaves the tracks between them to the north band.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 20 34

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - along the rows
     - 0.018
     - every row boundary
     - cell rails
   * - M5
     - north-south
     - 0.12
     - 4.32
     - ties the rails to the mesh and crosses the macros' M4 supply bars
   * - M8
     - east-west
     - 1.6
     - 21.6 for each net
     - main mesh
   * - M9
     - north-south
     - 1.6
     - 21.6 for each net
     - main mesh and block supply pins

The M5 straps cost about one track in eighteen. The via stacks from M5 to
M8 and from M8 to M9 use a cut pitch of 0.114 um, because the generator's
default cuts break the V6 to V8 spacing rules. Taps are placed every 25 um
along the rows, inside the 30 um tap rule. The static IR drop must stay at
or below 2.5% on each rail, with 3 mW for each 256x64 macro and 2 mW for
each other macro. The block's share of that budget is given in the
Integration notes, section Power.


Late changes
============

Two functional changes are planned after netlist freeze. The outline, pins,
macros, power grid and clock buffers stay frozen, at most 1% of cells may be
added or moved, and new flops join existing clock leaves and scan chains.
Each is a script on the frozen database with any RTL change as a patch, and
both revisions are delivered and signed off in the same outline.

Write slot
----------

In the base revision the arrays are written only when fetch stalls. The
change forces a slot once the update queue holds 6 entries. While it does,
``fetch_req_ready`` is lowered for each slot that the head entry needs (two
for a retire update, one for a write-back), so back-pressure on the back end
ends. It sits in the SRAM enable and address select, which is why the base
keeps 150 ps of slack on every SRAM address and enable pin and 100 ps on the
read-cycle register, and leaves free sites beside that select in both
channels. It awaits the back-end team's approval.

With fetch presenting a lookup in every cycle, the queue settles at 6 and
each retire update costs two lookup cycles. At one retire update per 40
lookups that gives 40 / 42 = 0.952 lookups per cycle, just above the 0.95
goal, and every write-back that enters costs one more cycle. Write-backs
that arrive while the queue holds 6 are dropped, so in such a stream
footprints are written back mainly in cycles where fetch idles.

Stale expansions
----------------

Queued expansions carry a 2-bit epoch that each flush advances, and entries
of an old epoch are dropped. A 2-bit epoch repeats after four flushes, so an
expansion that waits for credits through four flushes would look current
again. When a flush moves the epoch to e+1, entries that carry e+1 are
therefore dropped too. The new flops join the footprint path's clock leaves
and a scan chain. This change belongs to the B0 stepping.
