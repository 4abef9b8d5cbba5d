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
allowed. A flush ends the path until the next restart. The three lookups
that merge after the flush takes effect were accepted before it, so they are
off path even with the restart bit, and a restart that fetch sent for a
redirect of its own just before the flush cannot push onto the emptied
stack. The rules are in the Owasco-BTB interface, section Lookup.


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
* The requirements charge one lookup slot for each array write. The write of
  a retire update takes one slot as they state, and its read is an array
  access of its own, which takes a second. A retire update therefore costs
  two lookup slots and a write-back one, and the write-slot change counts
  them so (see Late changes).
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
and each on-path return with a valid stack word, queues a recording: kind,
base line, set, way, the captured footprint word, and the branch line (the
line of the lookup that predicted the branch). Only the head of the queue
follows the stream. It is armed when the stream shows its branch line,
opens when the stream then reaches its base, and marks line base+1+i
(i = 0 to 11) when that line is fetched, until the configured window or the
stream's arrival at a later recording closes it. A closed recording whose
footprint changed queues a write-back.

A recording whose branch fetch did not follow is dropped without a
write-back, and so is every recording that the stream passes to reach a
later one. Fetch begins each redirect of its own with a restart lookup,
and a recording held when one merges is redirected, because fetch may never
read it. When a new recording finds the queue full, the youngest redirected
recording that is still pending makes room for it, so recordings that fetch
never reads cannot keep out those of the path that fetch follows. With none
the new recording is dropped, because a stream that only lags still reaches
the held ones in order. The branch
line is needed because the base alone confuses two cases. A call below slot
15 returns into its own line, so with a lagging stream the call's line
arrives after the return's recording is queued, and the call's recording
must survive it. When fetch redirects itself past a predicted call, the
call's target is never fetched, and that recording must not hold up the
ones behind it. The exact rules are in the Owasco-BTB interface, section
Footprint recorder.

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

Requests are paid for by credits from a pool of 3 to 15. The block counts
the requests outstanding at the L1-I, and the free count is the pool less
that count, or zero when the count is above the pool. The L1-I returns
credits on ``l1i_pf_credit``. Lines after the first of an expansion are sent
only while at least 3 credits are free, so they never take the last two,
which stay in reserve for first lines. A first line is selected two cycles
after its hit merges and is on the port two cycles after its prediction
whenever a credit is free.

A line selected in cycle s is on the port in s+1. If the L1-I returns every
credit within R cycles of the request appearing on its port, the credit
comes back by s+1+R and pays for a selection in s+R+3 at the latest. A
request still outstanding when a first line is tried in cycle t was
therefore selected in the R+2 cycles before t.

We state the bound under these conditions:

* On-path hits merge at least five cycles apart. The shadow of a hit gives
  this on its own, except when fetch redirects itself inside a shadow (its
  restart lookup is on path at once, so hits can merge in any cycles) or
  when flushes come less than five cycles apart (the restart after a flush
  can merge four cycles after it).
* R is at most 8.
* The pool has not been lowered while more requests than the new pool are
  outstanding.

Suppose no first line has waited so far, and one is tried in t. A later
line is sent only while at least 3 credits are free, so just after the last
later line selected in the window at most pool - 2 requests are
outstanding. The first line then finds no credit only if two first lines
were selected after that later line and within the window. First lines
are selected at least five cycles apart, so the earlier of the two was
selected in t-10 or before, and the later line before that. The window of
R+2 <= 10 cycles does not reach so far back. Without any later line in the
window at most two first lines are outstanding, and the pool is at least
3. So no first line waits, and every first line
leaves two cycles after its prediction, within the requirement's four.

R = 8 is the limit. With R = 9 the later lines selected eleven cycles
ahead can still hold their credits while the first lines of t-5 and t-10
hold the reserve, so a first line can wait a cycle.

The requirement states the bound for every hit, and outside these
conditions the block misses it. No design that keeps to its credits can
meet it there, since a pool of 3 with credits back after 8 cycles pays for
three first lines in 8 cycles, not six.

When hits come closer than five cycles, a blocked first line waits for the
oldest outstanding request. That credit is back at most R+1 cycles after the
first line was first tried, so it leaves at most R+3 cycles after its
prediction, unless a newer expansion takes the credit first. The expansion
in its mask stage goes ahead of queued ones, and a full queue drops its
oldest expansion, so a burst of close hits can delay a first line further or
drop it. After a pool decrease nothing is sent until fewer requests than the
new pool are outstanding, which takes at most R+2 cycles. The selection and
credit rules are in the Owasco-BTB interface, section Expander, region
filter and credits.


Back end and configuration
==========================

Each packet on the back-end channel takes effect in the cycle after its
acceptance. A flush ends the path, empties the return stack and drops the
recordings, because all three describe the discarded path. The lookups that
merge in the flush's first three cycles are off path whatever their restart
bit (see On-path tracking). The flush leaves the update queue alone, since
retire updates are correct whatever path follows, and in the base revision
it also leaves queued expansions alone.

Configuration sets the U-BTB, C-BTB, prefetch and recorder enables, the
recorder window and the credit pool, all in one packet. The block counts
outstanding prefetch requests and takes the free count as the pool less
that count. A lowered pool therefore holds back every request until fewer
than the new pool are outstanding, even under continuous demand. The packet
formats, the reset values and the effect of each change on work in flight
are in the Owasco-BTB interface, sections Back-end channel and Where
requests meet.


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
the path off, clears the filter and the pending refill, and clears the count
of outstanding prefetch requests and the allocation counter. The lookups in the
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
the outstanding count is held at zero. The cycle-exact sequence is in the
Owasco-BTB interface, section Reset.


Clocks and modes
================

The block has one clock port, ``clk``. In the functional mode (``func``) it
carries ``clk`` at 1,250 ps, with 35 ps of setup and 10 ps of hold
uncertainty. In scan shift (``shift``) the same port carries ``scan_clk`` at
10 ns with ``scan_en`` high. There is no second clock port and no clock mux.

The clock enters at the south edge under the spine between the U-BTB way
columns. The root buffer stands in the first row above the pin and drives the
tree and the four unit clock gates, which stand in one column beside it, in
every other row above. No tree buffer stands between the root buffer and a
unit gate, and each gate's clock pin stays within 5.0 um of the root buffer's
output pin (Manhattan). The distance follows from the column: the four gates
take rows 2 to 8 above the core edge (up to 2.2 um) and the cells are up to about
2 um wide, so a legal column spans under 5 um, while any gate moved into the
channels or the U-BTB columns would be tens of microns away. That keeps the
ungated net from the root buffer to the gates to about 10 um of wire and four
clock pins. The tree builder moves the design's own gates to the middle of
their registers and drives each from a tree buffer at the depth that balances
its branch, so the tree step keeps the root buffer and the gates from it and,
once the tree is built, moves each gate back onto the root buffer's net. The
delay that the gate skipped is built behind it as a short chain of buffers
beside the gate, trimmed until its registers arrive with the rest of the tree
at both corners. The gated branches stay balanced, and the chain and all the
branch wire behind a gate stop with it.

A gate near the root sees an early clock, which leaves its enable little
time, so each unit enable comes straight from one flop with no logic after
it. That flop is loaded one cycle ahead of the work it clocks. Its input
takes the unit's own registered valids, the valids of the ports that feed
the unit in the same cycle, and the reset pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Enable flop loaded from
   * - ``u_cg_lookup``
     - first reset stage, reset or sweep in the next cycle, a lookup
       accepted in the cycle, the access, read and merge stage valids, a
       non-empty update queue, a retire packet or write-back on its way to
       the queue, a fill arriving in the cycle or held, a pending refill
   * - ``u_cg_update``
     - first reset stage, a non-empty update queue, a retire packet accepted
       in the cycle or held, a write-back, an access beat in the cycle or
       the one before
   * - ``u_cg_footprint``
     - internal reset or sweep, a busy recorder or expander, a recording or
       expansion starting at merge
   * - ``u_cg_config``
     - first reset stage, a configuration packet accepted in the cycle

The port valids let a lookup, packet, fill or access beat that arrives
after idle cycles open its unit's gate for the next cycle, when its port
register passes it on. The first reset stage opens the gates so that the
internal reset can clear the registers behind them even from an unknown
state. The footprint gate follows the internal reset a cycle later, and the
sweep keeps it open and its registers clear for 256 more cycles. The path
from the port pins to these flops crosses half the block (see Timing
budgets, Clock enables).

A register that captures a port transfer cannot wait a cycle. Each port's
first register therefore sits on a leaf gate of its own, hung on the free
clock and enabled straight from that port's valid in the same cycle. No
other gate has a port in its enable's fan-in.

The tree step places each port gate 3 um inside the edge beside its valid
pin, but it keeps only the root buffer and the unit gates from the tree
builder. The builder moves each port gate to the middle of its registers and
drives it from a leaf buffer at the depth that balances its branch. A port
gate therefore stands where the placer put its registers, within 6.2 um of
their mean (18.0 um for the grade's fetch gate, whose registers spread along
the west edge), and not at its pin. Those registers are not at the pins
either. The back-end packet register lies 62 um in from the east edge in the
base, at the west edge in the 900 MHz grade and 89 um in from it in the
compact derivative. The released designs have their port gates here:

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 24 24

   * - Gate
     - Valid pin, edge
     - Registers
     - From the edge, base / grade / compact (um)
     - Enable setup at SS, base / grade / compact (ps)
   * - ``u_cg_fetch_port``
     - ``fetch_req_valid``, west
     - 45
     - 13.7 / 19.1 / 5.6
     - 526.6 / 472.8 / 570.5
   * - ``u_cg_be_port``
     - ``be_valid``, east
     - 92
     - 64.0 / 173.0 / 86.9
     - 319.4 / 189.6 / 247.1
   * - ``u_cg_fill_port``
     - ``l1i_fill_valid``, north
     - 440
     - 9.3 / 11.0 / 7.2
     - 480.8 / 407.0 / 508.0
   * - ``u_cg_access_port``
     - ``l1i_access_valid``, north
     - 40
     - 30.4 / 31.2 / 33.9
     - 490.4 / 413.5 / 357.6

The places and enable slacks in the table are release 1.4's (``make
port-gates``, run record Port clock gates as built); release 1.5 moves each
gate's clock input up its trunk, as below, and its places follow from that
build. A port gate's clock arrives 65 to 98 ps ahead of its registers
(80 to 112 ps at SS on the release 1.5 base), which leaves each enable most
of the cycle. Every enable keeps at least 36.7 ps of hold at FF (89.6 ps on
the release 1.5 base). The back-end enable has the least
setup because ``be_valid`` comes in at 52% of the period and travels to the
packet register. The trunk from the clk pin to the port gates stays clocked
in idle. It drew 71.0 uW in the base, 81.5 uW in the grade and 107.5 uW in
the compact derivative of release 1.4, 8.5 to 12.6% of their idle
standard-cell power, and, counted the same way with the root buffer, draws
81.6 uW in the release 1.5 base and 64.0 uW in the release 1.6 base. The
ECO revision keeps the base's places. The run record Port clock gates as
built gives each gate's figures.

Holding the port gates beside their pins is a change for a later base. In
release 1.3 the ECO revision built on a base with them held missed the clock
by 71.7 ps. A held gate still hangs on a leaf buffer and its registers stay
where they are, so it gains its enable no setup, and the packet, request and
access registers would have to be held at their pins with it.

Valid bits, the reset pipeline, the readies, the credit counter and a few
small registers stay on the free clock. Synthesis may add
bank-level gates below the unit gates. At least 90% of all flops must be
behind a gate, and the idle block (clock running, no traffic) may draw at
most 15% of its full-load standard-cell power. Every gate's test enable is
``scan_en``.

The SRAM clock pins hang on the lookup gate and arrive ahead of the
registers that drive their inputs. A buffer beside the gate drives the three
SRAM trunks (C-BTB slots, west and east U-BTB columns), so that their wire
does not load the gate ahead of the lookup registers' chain. The fakeram
needs 50 ps of hold at every corner, and a late SRAM clock would add that
hold to all 652 macro inputs. The read cycle gains the time and the access
cycle pays it.

The lead is set at the fast corner, where hold binds. A macro input needs
no padding when its own delay from the launching register's early clock is
at least the hold requirement plus the margin of the routed repair, plus the
capture clock's late arrival less the launch clock's early one. On the
release 1.4 base, at a lead of 19.8 ps (macro clock against the mean of its
launching registers, both midway between early and late), the shortest
launch was 41.7 ps (C-BTB slot 1, ``wd_in[9]``), the requirement 54 ps
(50 ps library hold, 10 ps uncertainty, 6 ps reconvergence credit) and the
late capture 0.5 ps before the early launch, so the mean-to-pin offset was
19.4 ps. The lead that leaves that pin unpadded is then
54 + 5 - 41.7 + 19.4 = 36.7 ps, and 1% of the pins need more than 31.4 ps.
We set the lead to 32 ps at the fast corner (``SRAM_CLOCK_LEAD``), since the
C-BTB trunk reaches no further with its largest buffers. The slow corner's
lead follows from the tree, 54 to 64 ps in the base, and costs only the
SRAM inputs' setup, which keeps its 150 ps (see Timing budgets).

SRAM input hold is repaired only on extracted wires, after the route step
has sized the macro clock buffers on them. On placement wires the macro
clocks read 10 to 20 ps later at the fast corner than once extracted, and
padding placed on that estimate stayed.

Hold repair before routing pads only paths that are 10 ps short or worse on
estimated wires. The repair on extracted wires at the end of routing holds
every path 8 ps past the 10 ps hold uncertainty. Endpoint by endpoint
within 20 ps of the worst, on the release 1.4 layouts, the flow read hold
0.4 to 0.5 ps higher than sign-off on average and at most 4.0 ps higher at
the fast corner (``make hold-correlation``). Port inputs add about 4 ps
more, because sign-off picks the register that the input delays count from
over three corners and the flow over two, and with the port registers ahead
of the mean that choice moves every port path: a base held to 5 ps in the
flow read 0.8 ps at sign-off. Sign-off's own uncertainty stays 10 ps. The
routed repair may take setup down to 25 ps, since the fill address and the
predecode sum meet at the refill words.


Port registers ahead of the mean
--------------------------------

Input delays count from the mean clock arrival of the registers, and every
input has no delay outside at hold (-min 0). A port register clocked at or
after that mean therefore needs hold padding on each input bit. In release
1.4 the port registers arrived 7 to 20 ps after the reference of the input
delays at FF, and 1,225 hold cells padded port inputs, 939 of them on the
fill bus (run record Hold cells by cause). At FF an input's own delay, its
input buffer and the wire to the register, is 11 to 13 ps on the fill bus,
against a requirement of 10 ps uncertainty, 5 to 6 ps of register hold and
the routed repair's 5 ps margin, about 21 ps. The port register must then
arrive about 10 ps before the reference, plus half the difference between
its late and early arrival (about 8 ps at 5% derates on a 150 ps path).

After the tree each port gate's clock input is moved up its trunk to the
deepest tree net whose registers still arrive before the target, and the
delay that is left is built behind the gate as a chain
(``flow/port_gates.tcl``). A tap above the leaf drives the gate through a
buffer of its own beside the tap's driver, so that the trunk's wire out to
the edge loads no tree net: hung straight on the tree, it slowed every free
register below the tap, by 30 ps in the 900 MHz grade. The target holds the
gate's earliest register
``PORT_CLOCK_ADVANCE`` ahead of the mean of all registers at SS: 44 ps in
the base and the compact derivative, 37 ps in the 900 MHz grade. Sign-off
holds every register on a port path within 5% of the period of the mean at
each corner (62.5 ps, 55.6 ps in the grade), and a tree delay grows about
1.6 times from FF to SS, so the slow corner sets how far the port registers
can go. The tree step works on estimated wires, and once extracted the long
trunks from the root to the north gates came out faster: the fill and
access registers of the grade ended 13.6 ps further ahead than their
target. The advance leaves that much of the window and 5 ps more. Targets
for a gate's mean, or at both corners, left gates up to 9 ps off, and an
advance of 40 ps set at FF alone put the port registers 80 ps ahead at SS.

The unit gates' chains are trimmed once more after the port gates have
left the free tree, to the mean of the free registers, so that the tree's
own spread stays within its 25 ps target.

In the compact derivative the tree builder hangs the lookup and footprint
gates straight on the root net, and their branches are deeper than the
free tree of the smaller die, so no chain can bring them back (17.6 ps late
at SS). There the free tree hangs on a chain of its own beside the root
buffer, trimmed to the mean of the registers behind those gates, which is
then the other chains' target (``CLOCK_FREE_TREE_DELAY``). The free tree
holds only 343 registers spread over the die, and on its long nets the
extracted wires put the prefetch outputs 16 ps later against the lookup
registers than the placement estimate did, so the route
step sizes each leaf buffer again after extraction where its registers end
more than 10 ps from the tree's mean at SS (``CLOCK_LEAF_WINDOW``). The
routed spread fell from 28.2 to 17.4 ps (``runs/compact_tree.rst``). The
grade sets neither option.

This offset is intended. The clock report keeps it apart from the tree's own
25 ps skew target: ``clock_spread_tree`` in the stage metrics is the spread
of every register except those behind the four port gates, and the port
registers' distance from the mean is the port skew. Paths that start at a
port register into the rest of the block gain the offset at setup and lose
it at hold, which the routed repair pads where it binds (register to
register in the run record).


Scan
====

Every functional flop becomes a scan flop on one of 8 chains, from
``scan_in[k]`` to ``scan_out[k]``. The flops are swapped to their scan twins
after the floorplan and stitched by location after a first global placement,
so the RTL ties ``scan_out`` low and reads no ``scan_in``. Each chain takes
a stripe of the die, and within it the registers under one unit or port
gate (or the free clock) are taken together, because a step between two
gates' registers crosses 20 to 35 ps of clock skew at FF, which took hold
padding on up to 1,483 scan inputs in release 1.4. The ASAP7 scan flop
has an inverting output only, so each chain inverts at every stage, and the
chain order with its inversions is written out with the netlist. Chains are
balanced to within one flop.

``scan_en`` holds every SRAM enable low during shift (inside each wrapper),
so the arrays keep their contents, and it opens every clock gate. The
functional mode times it as a south input, since it falls before a capture
at the functional clock, and the shift mode holds it high (Integration notes,
section Scan).


Timing budgets
==============

Read cycle
----------

The read cycle runs from the SRAM clock to the read-cycle register. The
fakeram views are typical-only, so the SRAM delay takes a 10% derate, its
setup and hold checks grow by 10%, and the figures that rest on them are
estimates.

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

The crossing is the channel-B winner travelling about 75 um on M6 over the
way-2 column, the spine and the way-1 column to the final select beside
channel A. The 290 ps left over cover the estimates, and we keep at least
100 ps of slack on the read-cycle register after placement. The early SRAM
clock adds another 20 to 40 ps that the table does not count. The last
recorded placement has 195 ps of slack at the read-cycle register.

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

The write-slot change was planned to add gates to this select (see Late
changes). The base therefore keeps at least 150 ps of slack on every SRAM address and enable
pin, which the table leaves with ample room. The last recorded placement
has 481 ps there.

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
``be_ready`` were planned against the east pins. The regions are not fenced,
and the placer keeps the packet register 62 um or more inside the block (see
Clocks and modes), where the east budgets still hold.

Clock enables
-------------

A port valid feeds two gates. The port's leaf gate has most of the cycle,
wherever the tree builder leaves it. The enable flop of a unit gate
stands in or near the spine, so the valid first crosses about 100 um of the
block from the west or east edge. The east edge has the least room, because
the back end is far away.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Valid pin to unit enable flop, slow corner
     - West (ps)
     - East (ps)
   * - left inside the cycle after the input delay
     - 800
     - 600
   * - input buffer
     - 40
     - 40
   * - handshake with the ready, packet kind, OR of the enable terms
     - 120
     - 150
   * - repeaters and wire to the spine, about 100 um
     - 120
     - 120
   * - enable flop clocked ahead of the mean arrival
     - 40
     - 40
   * - setup, uncertainty and 5% OCV
     - 80
     - 80
   * - left over
     - 400
     - 170

The routed layout of the current flow has more room than this. At the slow
corner, ``fetch_req_valid`` reaches the lookup enable flop 144 ps after its
input delay with 568 ps of slack, and ``be_valid`` reaches the update enable
flop 231 ps after its input delay with 275 ps of slack. The enable flops
are clocked about 35 ps ahead of the mean arrival there. From the flop to its gate the path
has the whole cycle less the gate's early clock (834 ps of slack at the
lookup gate).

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

The plan took about one cell in eight as a flop (about 6,400, of which
2,544 are in the filter at 48 entries) and an average of 0.125 um2 a cell,
between a NAND2 and a scan flop, so that 48,000 cells take 6,000 um2.
``FILTER_ENTRIES`` was to be set between 32 and 64 after the first synthesis
to bring the placed count nearest 48,000.

The first synthesis counted 38,968 cells, 6,794 of them flops, in 5,408 um2.
Placement with repair brought the count to 43,371, and the routed layout of
the current RTL has 46,157 cells in 6,583 um2, taps and fillers left out.
That is close enough to 48,000 that ``FILTER_ENTRIES`` stays at 48.

Release 1.5 takes back most of the hold padding (about 1,900 to 2,100 cells
in each design), so the placed count falls below the estimate: 45,345 cells
in the base, 45,375 in the ECO revision, 45,812 in the 900 MHz grade and
45,945 in the compact derivative at sign-off. The filter stays at 48
entries, and nothing is padded back.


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

The outline was fixed at RTL freeze from the first synthesis, which gave
5,408 um2 of standard cells. At 46% utilization (cells and macros over the
core) the core needs 10,695 / 0.46 = 23,250 um2. The die adds a margin of
2.16 um on every side, is 3:2 with the long side north, and has a height
that is a whole multiple of 2.16 um, the least common multiple of the row
height (0.27 um) and the macro pin pitch (0.048 um), so that rows and macro
pins line up. The exact height is 128.1 um, which rounds up to 129.60 um.

The outline is therefore 194.40 x 129.60 um, exactly 3:2, with a core of
190.08 x 125.28 um. It is frozen, so later netlists and both revisions keep
it, and a change of cell area moves the utilization instead: 44.9% at the
first synthesis, 49.1% placed and 50.4% routed.

Regions
-------

The figures below are die coordinates in the frozen outline. The core
starts 2.16 um inside each edge.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west strip
     - 2.2 to 35.3
     - 2.2 to 87.4
     - return buffer (south-west corner, MY, pins east), request and
       prediction registers, merge, return stack, path tracking
   * - U-BTB
     - 35.3 to 168.1
     - 2.2 to 87.4
     - four way columns, channel A (52.0 to 76.0), spine (92.8 to 110.7),
       channel B (127.4 to 151.4)
   * - east strip
     - 168.1 to 192.2
     - 2.2 to 87.4
     - back-end packet register, configuration, update queue
   * - north band
     - 2.2 to 192.2
     - 87.4 to 127.4
     - C-BTB pair (y 105.8 to 127.4) with the fill register and refill in
       the gap between them, over channel A. Region filter and expander
       under the prefetch pins. Recorder toward the access pins in the
       north-west.

The regions are not fenced. In the placed layout the filter and expander
registers sit under the prefetch pins and the refill registers in the C-BTB
gap, as planned, while the placer drew the update queue and back-end
registers into the spine and channel B, and the recorder toward the access
pins.

Each U-BTB way is a column of its 256x64 macro with its 256x32 macro above
it, pin edges flush with the channel. The upper macro starts 43.2 um above
the lower one (the 42 um macro height rounded up to the 2.16 um grid), so a
column is 85.2 um tall. Ways 0 and 2 are MY (pins east), ways 1 and 3 R0 (pins west), so
ways 0 and 1 face each other across channel A and ways 2 and 3 across
channel B, and the backs of ways 1 and 2 meet at the spine. MY mirrors x
only, so bit k of two facing macros sits at the same height and each
channel works as a bit-sliced datapath. Macros stay at R0 or MY so that
their M4 supply bars stay horizontal. Every macro has a 2.16 um halo with
no rows.

The C-BTB macros sit flush with the core top, slot 0 MY and slot 1 R0,
facing each other across a 28.1 um gap that holds the fill register and the
refill logic. Nearly all fill pins stand above that gap (see Pins).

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
at the macro inputs. With the spine below, the U-BTB is
4 x 16.72 + 2 x 24 + 18 = 132.9 um wide.

The spine is 18 um wide, against the 15 um that the floorplan check
requires. After its two halos, 13.7 um of rows hold the clock root buffers,
the four unit gates and the clock trunk going north.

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

The flow places the pins of each port group on its edge, near the cells
they connect to. The spans below are read from the placed layout.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 14 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placed span (um)
   * - west
     - ``fetch_req_*`` (49), ``fetch_pred_*`` (54)
     - 103
     - M4, M6
     - y 46.4 to 127.5
   * - north
     - access (41)
     - 41
     - M5, M7
     - x 19.7 to 44.2
   * - north
     - fill (441)
     - 441
     - M5, M7
     - x 26.2 to 77.3
   * - north
     - credit (2)
     - 2
     - M5
     - x 88.9 to 89.1
   * - north
     - prefetch (82)
     - 82
     - M5, M7
     - x 114.7 to 165.6
   * - east
     - ``be_*``
     - 100
     - M4, M6
     - y 2.0 to 127.5
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (8), ``scan_out`` (8)
     - 19
     - M5, M7
     - x 93.8 to 109.6

West pins stay above the return buffer, whose M4 blockage covers the west
edge up to y 46.3 um, so they spread over 81 um, one every 0.8 um on
average. East pins take the whole edge, one every 1.3 um. South pins stay
within the spine, with ``clk`` on M5 at its centre (x 101.7 um).

The fill port is the dense group of the north edge. Of its 441 pins, 413
stand over the 28.1 um gap between the C-BTB macros, on every second M5
track (0.096 um apart) and every second M7 track (0.128 um apart). The
other 28 lie over slot 0 and west of it. The tracks
between the pins stay free for the refill logic and the north band. The
access pins sit in the north-west toward the recorder, and the prefetch
pins above channel B and the filter.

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
     - 10.8 for each net
     - main mesh
   * - M9
     - north-south
     - 1.6
     - 21.6 for each net
     - main mesh and block supply pins

The M5 straps cost about one track in eighteen. The via stacks from M5 to
M8 and from M8 to M9 use a cut pitch of 0.114 um, because the generator's
default cuts break the V6 to V8 spacing rules (0.046 um between V6 or V7
cuts, 0.057 um between V8 cuts). The stacks from M5 to M8 also have at most
seven rows of cuts at 0.08 um (0.53 um). Across the full 1.6 um of an M8
strap, the M6 pad of each stack would be wider than the 0.64 um that the
kit's design rules allow for M6 across its direction (rule M6.W.2).

Taps are placed every 25 um
along the rows, inside the 30 um tap rule. The static IR drop must stay at
or below 2.5% on each rail, with 3 mW for each 256x64 macro and 2 mW for
each other macro. The block's share of that budget is given in the
Integration notes, section Power.

The M8 pitch is set by the macros. A macro's current leaves through the M5
to M8 via stacks where its M5 straps cross M8 straps of its net, and those
stacks and the M8 runs to M9 carried 96% of the worst drop with M8 at
21.6 um (2.43% on VSS at the return buffer, which fed VSS through four
stacks of about 1.5 mA each). Reaching 2.0% needs the current of each stack
cut to 0.82 of that. One more row of cuts gains about 12% (the M6 pad has
room for no more), and a 2 um M8 strap only trims the M8 share by a fifth,
so each macro needs more stacks. At 10.8 um the return buffer has six VSS
stacks and C-BTB slot 0 eight VDD stacks, and the drop is 1.45% on VSS and
1.06% on VDD. Each added strap takes about nine M6 tracks and the M7 tracks
over its stacks, 1.0% of M6 and 0.3% of M7 (runs/ir_grid.rst).


Late changes
============

Two functional changes are planned after netlist freeze. The outline, pins,
macros, power grid and clock buffers stay frozen, at most 1% of cells may be
added or moved, and new flops join existing clock leaves and scan chains.
Each is a script on the frozen database with any RTL change as a patch, and
both revisions are delivered and signed off in the same outline.

Each change is laid into the frozen layout as a patch of the frozen netlist:
its new registers, its own gates and the sizes that its new wires need,
connected at the nets that the change touches, with every other cell
keeping its name, type, place and connections. The patches are edit
commands that name base cells by their synthesized names, so they apply to
any layout of the frozen netlist, and either change can be built alone. The
changed RTL is still synthesized, for the equivalence proof of each build
and for the testbench. The base's repair sizes and buffers cells but
rebuilds no cones, so the synthesized names that the patches use survive in
every base layout. The grade and the compact derivative take no late change
and keep the rebuilding. The patches are given cell by cell in the late
changes' notes in ``eco/``.

Write slot
----------

In the base revision the arrays are written only when fetch stalls, and a
fetch unit that presents a lookup in every cycle holds the back end off for
good once the queue is full. The change forces a slot once the update queue
holds 6 entries: while it does, ``fetch_req_ready`` is lowered for each slot
that the head entry needs (two for a retire update, one for a write-back),
so back-pressure on the back end ends. It awaits the back-end team's
approval.

The ready register at the west edge is low in the cycle after a cycle that
accepted a lookup while the queue count at the end of that cycle was 6 or
more. The cycle after the stall then has no lookup in its access stage, so
the slot owner gives it to the head of the queue through the base's own
address and enable select. Because the stall follows an accepted lookup, a
forced slot is never the cycle after a retire update's read slot, which the
head could not use, and two stalls never come back to back. The exact rule
is in the Owasco-BTB interface, section Revisions.

The new logic is a count compare in the update queue, an AND with the fetch
handshake and the ready register's input. It does not sit in the SRAM enable
and address select, where the requirements expect the change, because a
forced slot is a cycle without a lookup and the base's select already gives
such a cycle to the head. Keeping it out of the read cycle is our own
choice and a deviation from the placement that the requirements state: a
forced slot reaches the arrays through the base's select, so the read cycle
keeps its margin. The approval that the change awaits is of the change
itself, and nothing records one for its placement. The path that
carries it runs from the update queue's end-of-cycle count (with that
cycle's write-back entry and head departure) to the ready register at the
west edge. The ECO records its slack, and the read cycle's slack before and
after, since the base keeps 150 ps on every SRAM address and enable pin and
100 ps on the read-cycle register for this change.

With the write slot a write-back is dropped at a queue count of 5, one below
the forcing level. At 6, a write-back admitted at 5 would raise the count to
6 and cost a stall of its own, and under retire pressure the queue rests at
5 entries. With fetch presenting a lookup in every cycle, each retire update
then costs two lookup cycles. At one retire update per 40 lookups that gives
40 / 42 = 0.952 lookups per cycle, just above the 0.95 goal, at any rate of
write-backs, because they are dropped while the queue is that full. The five
resting entries are written as later updates push them to the head, or when
fetch idles. ``be_ready`` is low for at most 4 cycles in a row with a lookup
in every cycle, and 5 with any fetch traffic.

Stale expansions
----------------

Queued expansions carry a 2-bit epoch that each flush advances, and entries
of an old epoch are dropped. The epoch register advances at the end of the
flush's effect cycle, and every expansion takes the epoch of its merge into
its compare stage, its mask stage and its queue entry. An expansion whose
epoch differs from the current one is no candidate for the request
selection and is removed in that cycle. The old path's expansions therefore
send nothing from the second cycle after the flush takes effect.

A 2-bit epoch repeats after four flushes, so an expansion that waited for
credits through four flushes would look current again. The plan drops
entries that carry e+1 when a flush moves the epoch to e+1. Because a stale
entry is removed in the first cycle that it is stale, no entry can still be
queued at a later move, and that rule holds without a term of its own. A queued
entry is current for as long as it stays, so every entry in the queue holds
the same epoch, and the queue keeps one 2-bit field for all four. The new
flops are therefore the epoch and two bits each for the compare stage, the
mask stage and the queue (8 in all). The epoch and compare-stage bits run on
the free clock like the compare stage, the others on the footprint unit's
clock, and all join existing clock leaves and scan chains. This change belongs to the
B0 stepping.

An expansion started at the merge in the flush's own cycle is still in its
mask stage when the epoch has moved, so it sends nothing, not even its first
line. It is the one exception to the first-prefetch bound, and its lookup
was accepted before the flush, on the discarded path.

Spare cells and metal-only changes
==================================

A late change that arrives after the base layers have gone to the mask shop
can only be made in the metal layers, and the write slot still waits for its
approval. The base therefore carries spare cells, and the ECO revision's
function is built a second time as a metal-only change of that base
(``owasco_btb-metal``, variant ``metal``, built in ``build/eco/metal``). In it
every cell of the base, spares, ties, taps and fill included, keeps its
master and place, and only signal wiring and vias on M1 to M7 change. The
all-layer ECO revision, whose patches add 32 cells, stays the route for a
stepping with new base layers. The 900 MHz grade and the compact derivative
take no spares in this release and keep their earlier layouts.

Spare group
-----------

The group's masters follow from mapping both patches onto it. The patches
use OR3, AND2, AOI21, XOR2, XNOR2, NOR2, INV, AOI22, OR2 and eight scan
flops. The XNOR2 of the epoch increment becomes an XOR2 on the true epoch,
which the patch forms anyway for the stage registers, so the group needs no
XNOR2. A NAND2 is kept as the general gate, a BUFx4 and the flow's hold cell
(HB4xp67) let a metal change drive a long net or pad a short path, and the
flop is the x2 scan flop that the epoch register needs. A group holds 16
cells in two adjacent rows, all LVT like the base:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Master
     - Count
     - Use in the late changes
   * - SDFHx2
     - 1
     - epoch and stage epoch registers
   * - XOR2x1
     - 1
     - epoch increment and compares
   * - OR2x2, OR3x1
     - 1 each
     - queue gating, mask idle, write-back drop at five
   * - AND2x2, AOI21x1, AOI22x1
     - 1 each
     - epoch clear, forced slot, ready, mask load
   * - NOR2x1
     - 2
     - epoch carry, queue occupied
   * - INVx2
     - 2
     - true epoch
   * - NAND2x1, BUFx4, HB4xp67
     - 1 each
     - none (general gate, drive, hold padding)
   * - TIEHIx1, TIELOx1
     - 1 each
     - tie every spare input, and the constants of a change

The place stage puts the groups down after its timing-driven global
placement and before repair, so the extra groups stand where the changes'
cones finally sit. They are fixed in place. Spare gates and ties are kept
from repair at once. Spare flops are kept only after the tree, because the
tree builder must move their clock pins onto leaves. Inputs are tied
(NAND2 and AND2 high, the others low), the flop's D is tied low, and every
output but the flop's is left open.

- Grid: 8 by 6 points spread evenly over the core, 23.7 by 20.9 um apart,
  so no row site lies farther than 15.8 um from a point. A point over a
  macro takes the nearest free rows within half a step, or else within a
  step, so the channels get groups too. None stands in a macro halo or
  within 8 um of the clock root above the clk pin.
- Fill-in: where the grid leaves a row site farther than 16.5 um from
  every group, a group goes at that site. One was needed, between the
  footprint macros of ways 2 and 3.
- Cones: one group beside ``valid[0]`` of the update queue, whose count
  the write slot changes, and one beside ``fetch_req_ready`` for the write
  slot. Every anchor is a register, whose name synthesis keeps. For the stale expansions,
  four beside the compare stage's valid on the free clock, for the epoch
  and compare-stage registers, and one each beside ``mask_base_q[6]`` and
  ``queue_valid_q[0]`` on the footprint clock.

The base of this release holds 57 groups, 912 cells or 2.0% of its 46,194
placed cells, and its farthest row site is 16.4 um from a group (``make
check-spares``). Each spare flop takes the clock of most of its eight
nearest registers, or an anchor register's own, so it is an ordinary sink
of the tree. The chains are stitched again at the place stage with the
spare flops, in stripes whose lengths differ by at most one flop, and every
spare flop sits in its stripe's chain beside registers of its clock group.
A spare flop behind a unit gate draws no clock power in idle.

Clock tree with spares
----------------------

With the spares and the chains stitched again after the timing-driven
placement, the tree builder hangs the footprint gate on the root net, where
no gate chain can delay its branch. On extracted wires its registers came
25 ps after the lookup ones, a tree spread of 31.2 ps against the 25 ps
target. The base therefore takes the free-tree chain and the leaf sizing on
extracted wires that the compact derivative uses (Clocks and modes), and
its spread is 12.5 ps at routing. The free tree also has 44 buffers
against release 1.5's 57, and the mean clock arrival at routing is
230.7 ps at SS against 272.1 ps. Release 1.5's deeper free tree had drawn
most of that release's rise in idle power.

Metal-only change
-----------------

The patches are mapped onto spares by their own edit scripts
(``eco/write_slot_metal.tcl``, ``eco/stale_expansions_metal.tcl``), written
from the same notes as the layout patches. Each gate takes the nearest
unused spare of its kind to the cells on its nets, and each register the
nearest spare flop of the clock group of the base register beside it. The
mapped logic has the patches' structure. A base cell that a patch removes
stays in place with its inputs as they were and its output open, and a
buffer of repair left without loads keeps its place the same way. The
spare flop drives its inverted output, which already leads along its scan
chain, and its clock and scan pins stay as built.

The stage starts from the frozen base's routed database. The router also
moves neighbours and clock trunks when it draws a few nets, which could take
the base's thin hold or its tree spread past their limits with no cell left
to repair them. Only the nets whose pins change are therefore drawn again,
in a session of their own from the DEF in which every other net is a special
net whose shapes are its drawn wires and vias. Their wiring is then spliced
into the base's DEF. Timing closes only through the choice of spares, the
structure of the mapped logic, spare buffers and the route of the touched
nets.

The base whose layers are out is the reference. ``eco/base_digest.txt``
records a digest of each GDS layer below M1 and of the placement (names,
masters, places and fill), and the metal stage fails unless the frozen
base matches it. The proof of the change is sign-off's frozen check with
the base layers, pins, pin order, outline and clock tree kept and the
grid's M8, M9, V7 and V8 held, equivalence against the patched synthesis,
a layer comparison of the two GDS streams in which every layer below M1 is
identical and which names the metal and via layers that changed (the masks
of a metal stepping), and a net-by-net comparison in which every net
outside the touched list keeps its wires and vias. The write slot alone is
built and proven as a metal-only change too (``make metal-write-slot``),
since it is the change that may come late.

Compact derivative
==================

The compact derivative is the base's function and timing at 800 MHz in a
fifth less area, for a core floorplan that gives the branch predictor less
room. It is the frozen base RTL, synthesized by the base's script at the
base's clock, so its synthesized netlist is the base's. Everything that
differs is physical: the outline, the macro plan, the pins, the grid and
what the clock tree needs for them. ``flow/settings_compact.mk`` holds only
those settings, and ``make compact`` builds it in ``build/compact``. The run
record is in ``runs/compact.rst``.

Outline
-------

The derivative starts at 60% utilization, defined as the base's (standard
cells and macros over the core). The base's 46% stays the base's and the ECO
revision's, because their outline is frozen. 60% is the derivative's own,
set for the smaller room, and it leaves the tree, hold repair and scan about
a tenth of the core.

The floorplan counts 5,590.0 um2 of standard cells in the synthesized
netlist and 5,286.9 um2 of macros, so the core needs 10,876.9 / 0.60 =
18,128 um2. With the base's 2.16 um margin and 3:2 aspect the exact height
is 113.8 um, which rounds up to 114.48 um on the 2.16 um step. The die is
171.72 x 114.48 um (19,658.5 um2, 78.0% of the base's 25,194 um2), the core
167.40 x 110.16 um, and the starting utilization 59.0%. The outline is
held in the settings as the base's is, so a change of cell area moves the
utilization.

The utilization checks take the derivative's own band. The floorplan check
holds the starting figure between 57% and 60%. The utilization check holds
the placed and routed design between 57% and 70%, since the base's 12,190
um2 of routed cells and macros come to 66% of this core. The routed
derivative reaches 66.0%.

Macro plan
----------

The base's plan does not fit. Two stacked U-BTB macros on the 2.16 um grid
(86.4 um), their halos, a band of rows and a C-BTB macro need at least
123 um of core height, and the core has 110.16 um. The height holds two
tiers of 42 um macros and a band of about 22 um. We tried the two plans
below at placement and global route (``runs/compact.rst``, section Trials)
and chose B.

* A. The base's way columns, channels of 19.44 um and a 15.12 um spine,
  with the C-BTB pair flush with the core top over channel A, 3.4 um above
  the columns. The band over the columns shrinks from 40 to 25 um.
* B. Two rows of macros. The four entry macros and the return buffer stand
  along the south edge, with the base's channel and spine order. The C-BTB
  pair and the four footprint macros stand under the north edge. The
  compare and select sit in the channels and in the band between the rows.

A placed the refill at 73.6% density in the C-BTB gap and channel B at
67.9%, and put 3.2% of the die above what detailed routing can fill. B kept
every region at 66% or below, needed 5.4% less wire and lost 25 ps of
read-cycle slack against the base, where A lost 76 ps.

In B the macros keep R0 or MY, with the base's orientations: each pair
faces a channel of rows (MY puts the pins east). The figures are die
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macros
     - x (um)
     - y (um)
     - Faces
   * - return buffer, MY
     - 2.16 to 10.52
     - 2.16 to 44.16
     - west strip
   * - way 0 and way 1 entry, MY and R0
     - 29.16 to 82.06
     - 2.16 to 44.16
     - channel A (45.88 to 65.34)
   * - way 2 and way 3 entry, MY and R0
     - 97.20 to 150.10
     - 2.16 to 44.16
     - channel B (113.92 to 133.38)
   * - C-BTB slot 0 and slot 1, MY and R0
     - 2.16 to 63.70
     - 90.72 to 112.32
     - refill gap (18.88 to 46.98)
   * - way 0 and way 1 footprint, MY and R0
     - 65.88 to 102.00
     - 69.12 to 111.12
     - footprint channel A (74.24 to 93.64)
   * - way 2 and way 3 footprint, MY and R0
     - 104.22 to 140.34
     - 69.12 to 111.12
     - footprint channel B (112.58 to 131.98)

The spine between the backs of way 1 and way 2 is 15.14 um wide. The north
row is ordered as finding C3 asks: the C-BTB pair first, at the west edge
over the merge, then the two footprint pairs side by side, 138.2 um in all.
Macros that stand back to back keep one 2.16 um step apart, because the
first route found M4 spacing faults between abutted macro edges. The
footprint macros stand on the 2.16 um step, 1.2 um below the core top.

Regions
-------

The table gives the row area of each region after the halos, the logic
that the plan puts there, and the standard-cell area that the placement of
B put there (``make regions``). The regions are not fenced.

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 10 10

   * - Region
     - Rows (um2)
     - Planned contents
     - Placed (um2)
     - Density
   * - west strip
     - 632
     - request and prediction registers beside the fetch pins
     - 302
     - 47.8%
   * - channel A, channel B
     - 668 each
     - tag and offset compare and the select of two ways, SRAM input
       drivers
     - 374, 376
     - 56.1%, 56.3%
   * - spine
     - 477
     - clock root, the unit clock-gate enables
     - 253
     - 53.0%
   * - east strip
     - 763
     - back-end packet register
     - 389
     - 50.9%
   * - middle band
     - 3,444
     - final select, merge, return stack, path tracking, update queue,
       configuration, and the filter where the north-east is full
     - 2,274
     - 66.0%
   * - refill
     - 1,894
     - fill register and refill between and under the C-BTB pair, the
       C-BTB compare
     - 1,143
     - 60.4%
   * - footprint channels A and B
     - 683 each
     - footprint read and write paths of two ways
     - 325, 412
     - 47.6%, 60.3%
   * - north-east
     - 1,227
     - recorder, expander and region filter under the access and prefetch
       pins
     - 745
     - 60.7%

Channels, spine and routing
---------------------------

Channel A takes about 230 wires from its north end (write data, set
address, enables and strobes, the lookup tag and offset) and returns about
100 bits of result. A quarter of the 63 vertical tracks per um is free for
long wires, so 230 wires need 14.5 um, and with two halos a channel needs
about 19 um. The derivative takes no late change, so it keeps none of the
base's 5 um of free sites: each channel is 19.44 um (nine grid steps). The
spine is 15.12 um (seven steps) against the 15 um that the floorplan check
requires, which leaves 10.8 um of rows for the root buffers and the trunk.

Over a macro tier M5 and M7 run north-south and M6 east-west, since the
macros block M1 to M4. In B the east-west traffic of the base's north band
runs in the middle band, where M2, M4 and M6 all run east-west: about 600,
450 and 340 tracks over its 21.8 um, 1,240 after the M2 and M4 reductions.
The channels now take their wires from the band at their north ends, where
no macro stands. The footprint words of each way cross the band north to
south. Footprint channel A stands 28.4 um east of channel A (channel B's
pair is 1.3 um off), so the offset bits of ways 0 and 1 travel that much
further in the read cycle. The read-cycle register kept 235 ps of slack at
placement and 216 ps after routing, against the 100 ps that the plan keeps.
Global routing of B's placement left no overflow, with its tightest gcell
at 118% of what the detailed router fills in the band under way 2's
footprint macro.

The 400-bit fill bus enters the refill gap straight from the north edge
and meets no macro tier on its way. The prefetch requests and the access
stream enter the north-east corner, where the recorder, expander and
filter are placed.

Pins
----

The pins keep the base's names, edges and layers: fetch on the west,
L1-I on the north, the back end on the east, clock, reset and scan on the
south. North pins are grouped by interface over the logic they feed
(``NORTH_PIN_PLAN``). The fill pins take the span of the C-BTB pair and its
gap, the access and prefetch pins the span east of the north macro row.
West pins keep off the M4 blockage of the return buffer and of C-BTB slot 0
on that edge. The integration notes give the placed map.

Grid and clock
--------------

The grid has the base's structure. The macros draw the base's 26 mW from
22% less area, and the base's grid reached 2.43% of the 2.5% limit, so we
started from the 900 MHz grade's M8 pitch of 10.8 um, which aims at 2.0% or
less and leaves the chip a share of its own. The derivative drops 1.46% on
``VSS`` at the return buffer and 1.21% on ``VDD`` at C-BTB slot 1. The M5
straps start 1.224 um from the core edge, three tracks east of the base's,
because at the base's offset a strap fell on the west edges of way 0's
entry and footprint macros and got no via to their supply bars.

The clock has the base's structure: the root at the south edge under the
spine, the four unit gates at the root before the tree is built, the SRAM
clock pins 20 to 40 ps ahead of their launching registers, and the port
gates at their registers (see Clocks and modes). The entry macros and the return buffer stand beside
the root, so their trunks are short, and the derivative adds BUFx2 and
BUFx3 to the trunk and macro buffer choices to hold them back. The tree's
register skew is 17.9 ps at sign-off against its 25 ps target.
