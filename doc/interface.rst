====================
Owasco-BTB interface
====================

Owasco-BTB predicts the unconditional branches of one fetch block per cycle
and prefetches the instruction lines that were fetched after each of them.
It has one clock, ``clk``, and a synchronous active-low reset, ``rst_n``.
Every input is captured by a register at its own edge of the block and every
output comes from a register, so no path runs from an input to an output.
The top module is ``owasco_btb`` with one parameter, ``FILTER_ENTRIES``
(default 48, legal 32 to 64).

This note states what is seen at the ports and in the configuration
registers, cycle by cycle. The reasons behind the rules, and the structure
that implements them, are in the Owasco-BTB specification.

Cycle k runs from clock edge k to edge k+1. A transfer is accepted in cycle
c when its valid and ready are both high in c. A register loaded at the end
of cycle c shows its new value in cycle c+1. Address arithmetic wraps at the
width of the field (a line address at 40 bits, a region at 36, a target at
44).


Ports
=====

Widths of line addresses are given as bit ranges of the byte address. For
example ``l1i_fill_addr`` is declared ``[45:6]``.

West edge (fetch unit)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``fetch_req_valid``
     - in
     - 1
     - Lookup request.
   * - ``fetch_req_ready``
     - out
     - 1
     - The block takes a lookup in this cycle.
   * - ``fetch_req_restart``
     - in
     - 1
     - First lookup after a redirect of the fetch unit, or after reset.
   * - ``fetch_req_addr``
     - in
     - [45:0]
     - Fetch-block address. Bits [45:6] are the line, [5:2] the start
       offset. Bits [1:0] are not used.
   * - ``fetch_pred_valid``
     - out
     - 1
     - Prediction for the lookup accepted four cycles earlier.
   * - ``fetch_pred_hit``
     - out
     - 1
     - A branch was found at or after the start offset.
   * - ``fetch_pred_type``
     - out
     - 2
     - Branch type (see Encodings).
   * - ``fetch_pred_offset``
     - out
     - 4
     - Slot of the branch within the line.
   * - ``fetch_pred_target``
     - out
     - [45:0]
     - Predicted next fetch address. Bits [1:0] are always 0.

North edge (L1 instruction cache)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``l1i_fill_valid``
     - in
     - 1
     - A line is filled into the L1-I in this cycle.
   * - ``l1i_fill_addr``
     - in
     - [45:6]
     - Line address of the fill.
   * - ``l1i_fill_predecode``
     - in
     - 400
     - Predecode records of the line (see C-BTB refill).
   * - ``l1i_access_valid``
     - in
     - 1
     - The fetch unit read a line from the L1-I in this cycle.
   * - ``l1i_access_addr``
     - in
     - [45:6]
     - Line address of that access.
   * - ``l1i_pf0_valid``
     - out
     - 1
     - Prefetch request, first of the cycle.
   * - ``l1i_pf0_addr``
     - out
     - [45:6]
     - Line to prefetch. Zero when ``l1i_pf0_valid`` is low.
   * - ``l1i_pf1_valid``
     - out
     - 1
     - Prefetch request, second of the cycle. Never high without
       ``l1i_pf0_valid``.
   * - ``l1i_pf1_addr``
     - out
     - [45:6]
     - Line to prefetch. Zero when ``l1i_pf1_valid`` is low.
   * - ``l1i_pf_credit``
     - in
     - 2
     - Number of prefetch credits returned in this cycle (0 to 3).

East edge (back end)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``be_valid``
     - in
     - 1
     - Packet offered.
   * - ``be_ready``
     - out
     - 1
     - The block takes a packet in this cycle.
   * - ``be_kind``
     - in
     - 2
     - Packet kind (see Back-end channel).
   * - ``be_data``
     - in
     - 96
     - Payload. Bits [95:90] are reserved and read by nothing.

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 1,250 ps in functional mode, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Read by nothing in the RTL view.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Tied low in the RTL view.

Scan chains are stitched after placement, so only the netlist connects
``scan_in`` and ``scan_out``. While ``scan_en`` is high the arrays are neither
read nor written, so their contents survive a shift. Every register that is
shifted holds arbitrary data afterwards, and a reset must follow before
functional use.


Encodings
=========

Branch types are the same on ``fetch_pred_type`` and in the arrays.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - Type
     - Held in
   * - 2'b00
     - conditional
     - C-BTB
   * - 2'b01
     - call
     - U-BTB
   * - 2'b10
     - jump
     - U-BTB
   * - 2'b11
     - return
     - U-BTB and return buffer

Instructions are 4 bytes and lines 64 bytes, so a line has 16 slots and the
4-bit offset of a branch is its address bits [5:2]. The arrays are indexed
and tagged as follows (``^`` is exclusive OR).

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Array
     - Set
     - Tag
   * - U-BTB, 4 ways
     - addr[13:6]
     - tag16 = addr[29:14] ^ addr[45:30]
   * - Return buffer
     - addr[13:6]
     - tag27 = addr[40:14] ^ {22'b0, addr[45:41]}
   * - C-BTB, 2 slots
     - addr[12:6]
     - tag15 = addr[27:13] ^ addr[42:28] ^ {12'b0, addr[45:43]}

The state that verification must track is listed below. Every array entry
is invalid after reset.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - State
     - Size
     - Contents
   * - U-BTB
     - 256 sets, 4 ways
     - valid, type, tag16, target[45:2], offset, call footprint (12 bits),
       return footprint (12 bits), allocation stamp (4 bits)
   * - C-BTB
     - 128 sets, 2 slots
     - valid, tag15, offset, target[45:2]
   * - Return buffer
     - 256 sets
     - valid, tag27, offset
   * - Return stack
     - 8 entries
     - return address [45:2], set, way, footprint word, word valid
   * - Path state
     - 1
     - path on, allowed addresses (one or two), shadow count
   * - Update queue
     - 8 entries
     - retire updates and footprint write-backs, in order
   * - Pending refill
     - 1
     - two C-BTB slot words and their set
   * - Recorder queue
     - 8 entries
     - recordings with their branch lines, the head pending, armed or open
   * - Expansion queue
     - 4 entries
     - base line, pending-line mask, first-line-sent flag
   * - Region filter
     - ``FILTER_ENTRIES``
     - valid, region tag [45:10], 16-bit mask, and one round-robin pointer
   * - Credits
     - 1
     - count of prefetch requests outstanding
   * - Allocation counter
     - 4 bits
     - stamp of the next U-BTB allocation, reset 0

The footprint word of a U-BTB entry holds the call footprint, the return
footprint, the offset and the stamp. "Kind" below names one of the two
footprints: ``CALLFP`` (call footprint) or ``RETFP`` (return footprint).
Bit i of a footprint stands for line base+1+i (i = 0 to 11).


Lookup
======

A lookup accepted in cycle c reads every array at the end of c+1 and its
prediction is on ``fetch_pred_*`` in cycle c+4. The pipeline never stalls and
the prediction has no ready, so the fetch unit must be able to take a
prediction in every cycle. Every accepted lookup gets exactly one prediction,
in order, except the lookups cut off by a reset (see Reset).

In the base revision ``fetch_req_ready`` is high in every cycle after the
initialization sweep. The block therefore takes one lookup per cycle.

Qualification
-------------

Let s be the start offset of the lookup. In the read stage (cycle c+2) each
array offers at most one candidate.

* A U-BTB way qualifies when its entry is valid, its tag16 matches, its
  offset is at least s and ``ubtb_enable`` is set. The winner is the
  qualifying way with the lowest offset. Ties go to the lower way number
  (the allocation rule prevents them, but stale data can produce them).
* A C-BTB slot qualifies when it is valid, its tag15 matches, its offset is
  at least s and ``cbtb_enable`` is set. The winner has the lower offset,
  and slot 0 wins a tie.
* The return buffer qualifies when it is valid, its tag27 matches, its
  offset is at least s and ``ubtb_enable`` is set.

A lookup uses the configuration in force in its read stage.

Merge and outputs
-----------------

In the merge stage (cycle c+3) three candidates are compared: U (the U-BTB
winner), R (the return buffer, but only while the return stack is not empty)
and C (the C-BTB winner). The reported branch is the candidate with the
lowest offset. On equal offsets U goes before R and R before C.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Reported
     - Type
     - Target
   * - U call
     - 2'b01
     - stored target
   * - U jump
     - 2'b10
     - stored target
   * - U return
     - 2'b11
     - return address on top of the stack, or the stored target when the
       stack is empty
   * - R
     - 2'b11
     - return address on top of the stack
   * - C
     - 2'b00
     - stored target

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Result
     - ``pred_hit``
     - ``pred_type``
     - ``pred_offset``
     - ``pred_target``
   * - hit
     - 1
     - type
     - branch offset
     - {target[45:2], 2'b00}
   * - miss
     - 0
     - 0
     - 0
     - {line+1, 6'b0}, the next line

Whenever ``fetch_pred_valid`` is low, every ``fetch_pred_*`` output is 0.

Return stack
------------

The return stack has 8 entries. A push onto a full stack discards the oldest
entry, and a pop of an empty stack does nothing. The return address of a
call is ({line, offset} + 1) taken as address bits [45:2], so a call in slot
15 returns to slot 0 of the next line. Its line is the return line.

On-path tracking
----------------

The fetch unit sends the next line every cycle, so the lookups behind a
taken prediction are usually off the path that fetch follows. Only on-path
lookups change state. The path state is a path-on flag, one or two allowed
addresses (bits [45:2]) and a shadow count. After reset the path is off.

The lookup in merge is on path when its restart bit is set, or when the path
is on, the lookup is not in a shadow and its address bits [45:2] equal an
allowed address. In the cycle in which a flush takes effect and in the two
cycles after it, the lookup in merge is off path whatever its restart bit
(see Flush).

After an on-path lookup the path is on and the allowed addresses become:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - On-path result
     - Allowed addresses
   * - miss
     - {line+1, 4'b0}
   * - U call, jump or return, or R
     - the reported target [45:2]
   * - C
     - the reported target [45:2], and the next slot: {line, offset+1}, or
       {line+1, 4'b0} when the offset is 15

After an on-path hit that merges in cycle m, the lookups that merge in
cycles m+1 to m+4 are in its shadow and are off path unless they carry the
restart bit. These are the lookups accepted up to the cycle in which that
prediction leaves. The shadow is set only by on-path hits. A lookup that is
on path inside a shadow carries the restart bit, and it ends the shadow
(or starts a new one if it hits), because fetch has redirected.

Off-path lookups change no path state, and they push, pop, record and expand
nothing. Their predictions are formed in the same way, with the top of the
return stack only read.

Side effects of an on-path lookup
---------------------------------

The reported branch of an on-path lookup acts as follows in its merge cycle.
Recordings are queued only while ``recorder_enable`` is set, and expansions
start only while ``prefetch_enable`` is set.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Reported
     - Return stack
     - Recording
     - Expansion
   * - U call
     - push {return address, set, way, footprint word, word valid = 1}
     - kind ``CALLFP``, base = target line, set, way, word
     - base = target line, vector = call footprint
   * - U jump
     - none
     - as for a call
     - as for a call
   * - U return or R, stack not empty
     - pop
     - if the popped entry's word is valid: kind ``RETFP``, base = return
       line, set, way and word of the popped entry
     - if the popped entry's word is valid: base = return line, vector =
       return footprint of the popped word
   * - U return, stack empty
     - none
     - none
     - none
   * - C, or a miss
     - none
     - none
     - none

Set, way and word of a U call or jump are those of the winning U-BTB way.
Every recording also takes the lookup's own line as its branch line.

A lookup with a U-BTB winner is cancelled when a retire update writes the
set and way of that winner in the lookup's read or merge cycle (see Copy
events). This holds whichever candidate is reported. The prediction is not
changed. A cancelled call still pushes, but with word valid = 0. A cancelled
lookup starts no recording and no expansion, including those of a return
that it reports, and a cancelled return still pops.


Back-end channel
================

One packet is taken per handshake. A packet accepted in cycle a takes effect
in cycle a+1, and the state that it changes is updated at the end of a+1.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``be_kind``
     - Packet
     - ``be_data``
   * - 2'b00
     - retire update
     - [1:0] update type, [45:2] branch address bits [45:2], [89:46] target
       bits [45:2]
   * - 2'b01
     - flush
     - none
   * - 2'b10
     - configuration
     - see Configuration
   * - 2'b11
     - reserved
     - accepted, no effect

Bits that a kind does not list are ignored. The update type of a retire
update is 2'b00 for "no unconditional branch here" (invalidate), 2'b01 call,
2'b10 jump or 2'b11 return. Its offset is branch address bits [5:2]. Bits
[1:0] of the branch address are not carried.

Back-pressure
-------------

``be_ready`` is a register. Let held(t) be the update-queue count at the
start of cycle t, plus one if the packet accepted in t-1 is a retire update.
Then ``be_ready`` is high in cycle t exactly when held(t) < 7 and the block
is not in reset or in the sweep. Flush, configuration and reserved packets
do not add to held(t), but they wait behind ``be_ready`` like retire
updates.

Flush
-----

A flush accepted in cycle f takes effect in cycle f+1.

* The lookups that merge in f+1, f+2 and f+3 are off path whatever their
  restart bit, because they were accepted in f or earlier. The path is off
  from f+1 until a lookup with the restart bit merges, which is in f+4 at the
  earliest.
* The return stack is emptied at the end of f+1.
* Every recording is dropped, and an access beat processed in f+1 is
  ignored.
* The update queue, the pending refill, the region filter, the credits and
  the expansions (queued and in their compare and mask stages) are not
  affected in the base revision.

Configuration
-------------

A configuration packet sets every field at once.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Field
     - Bits
     - Reset
     - Meaning
   * - ``ubtb_enable``
     - [0]
     - 1
     - U-BTB and return-buffer candidates in lookups
   * - ``cbtb_enable``
     - [1]
     - 1
     - C-BTB candidates in lookups, and C-BTB refills
   * - ``prefetch_enable``
     - [2]
     - 1
     - expansions and prefetch requests
   * - ``recorder_enable``
     - [3]
     - 1
     - footprint recordings
   * - ``window``
     - [8:4]
     - 15
     - a recording closes after window+1 access beats
   * - ``pool``
     - [12:9]
     - 8
     - most prefetch requests outstanding. Values 0 to 2 are taken as 3.

A configuration accepted in cycle a is in force from cycle a+1 on. Its
effect on work in flight is listed under Where requests meet.


Update path
===========

All arrays are single-port, and in each cycle at most one access is made to
any array. The access is a sweep write, the read of the lookup accepted in
the previous cycle, or an update-path access.

A cycle t is an update slot when no lookup was accepted in cycle t-1 and the
block is not in reset or in the sweep. In the base revision an update slot
therefore needs a cycle in which the fetch unit did not present a lookup.
The head of the update queue takes a slot first. A slot that the head cannot
use goes to the pending refill. The head cannot use a slot when the queue is
empty, or when it is a retire update in the cycle after its read slot.

Update queue
------------

The update queue holds 8 entries, in order. It is the only writer of the
U-BTB and the return buffer, and only its head is served.

* A retire update accepted in cycle a is in the queue from cycle a+2.
* A footprint write-back emitted in cycle t enters the queue at the end of t,
  unless the queue count at the start of t is 6 or more, in which case it is
  dropped.
* When both arrive in one cycle the retire update enters first.
* An entry leaves at the end of its last slot.

Retire update
-------------

A retire update takes two slots. In its read slot t the branch address is
looked up in every array, and a U-BTB way matches when it is valid, its
tag16 matches and its offset equals the branch offset exactly.
``ubtb_enable`` is ignored. If several ways match, the lowest-numbered one is
taken. The return buffer matches when it is valid, its tag27 matches and its
offset equals the branch offset.

With no U-BTB match a victim is chosen: the lowest-numbered invalid way, or,
with all four valid, the way with the largest (counter - stamp) mod 16, the
lower way on a tie. The counter is the allocation counter.

The write slot is the first update slot at or after t+2.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Update type
     - Write slot
   * - call, jump, return
     - Write the way's entry {valid, type, tag16, target} and its footprint
       word with both footprints zero, the branch offset, and a stamp. A
       matched way keeps its old stamp. A victim gets the counter as stamp,
       and the counter then advances by one (mod 16). A return also writes
       the return buffer at its set {valid, tag27, offset}.
   * - invalidate
     - If a way matched, write its entry invalid (all zero) and leave its
       footprint word. If the return buffer matched, write it invalid. With
       no match the slot is used and nothing is written.

A call or jump update leaves the return buffer as it is. Every write of a
U-BTB way by a retire update is a cancel event for that set and way.

Footprint write-back
--------------------

A write-back takes one slot. It writes its 32-bit footprint word to the set
and way that it holds. The write is a refresh event for that set, way and
kind, carrying the written footprint.

C-BTB refill
------------

``l1i_fill_predecode`` carries 16 records of 25 bits. Record k occupies bits
[25k+24:25k].

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Field
     - Bits of record k
     - Meaning
   * - type
     - [25k+24:25k+23]
     - 2'b00 empty, 2'b01 conditional branch, 2'b10 unconditional direct,
       2'b11 other control transfer
   * - offset
     - [25k+22:25k+19]
     - slot of the instruction
   * - disp
     - [25k+18:25k]
     - signed displacement in instructions

The L1-I must list records in ascending offset order. The block does not
check this. The target of a record is target[45:2] = {fill line, offset} +
sign-extended disp.

Slot 0 receives the first record (lowest k) of type 2'b01 and slot 1 the
second. A slot with no such record is written invalid. Each slot word is
{valid, tag15 of the fill address, offset, target[45:2]}, and both slots of
set fill_addr[12:6] are written in one update slot.

A fill that arrives in cycle a is captured at the end of a. Its two slot
words are formed in a+1 and loaded into the pending-refill register at the
end of a+1, replacing any refill not yet written. The pending refill is
written in the first update slot at or after a+2 that the update queue does
not take. A fill is ignored when ``cbtb_enable`` is low in the cycle in which
it arrives, and during reset and the sweep.


Copy events
===========

Copies of a footprint word are held by queued write-backs, by recordings
(in any state), by return-stack entries and by the lookup in merge. Each
array write of a U-BTB way by the update queue is broadcast in the cycle t of
its write slot as an event ev(t):

* cancel (s, w), from a retire update that writes way w of set s
* refresh (s, w, kind, V), from a write-back of footprint V into way w of
  set s

Every holder applies ev(t) to its contents at the end of cycle t, and this
includes entries inserted in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Holder of (s, w)
     - Cancel
     - Refresh
   * - queued write-back
     - removed
     - footprint of that kind replaced by V, unless the write-back is of the
       same kind (it is newer and keeps its own)
   * - recording
     - removed (an open one closes without a write-back)
     - footprint of that kind replaced by V
   * - return-stack entry
     - word valid set to 0
     - footprint of that kind replaced by V

The lookup that merges in cycle m applies ev(m-1) and ev(m) to its own U-BTB
word when its winning way is (s, w). A cancel makes it a cancelled lookup
(see Lookup). A refresh patches the word that it pushes, records and expands.
The stack entry popped in cycle m also applies ev(m).


Footprint recorder
==================

The recorder keeps a queue of recordings in age order. An on-path lookup
inserts one at its merge in cycle m while ``recorder_enable`` is set, and
the recording is the youngest in the queue from m+1 on. A recording holds
its kind, base line, set, way and word, and its branch line, which is the
line (address bits [45:6]) of the lookup that made it. For a call or jump
that is the line holding the branch, and for a return the line holding the
return.

Only the head of the queue follows the access stream. It is pending when it
becomes the head, armed once the stream has shown its branch line, and open
once the stream has then shown its base. A new recording is pending, and so
is every recording behind the head.

The queue has room for 8 recordings besides the one inserted in the cycle
before. A recording is redirected once an on-path lookup with the restart
bit has merged in a cycle after the recording's own merge. When 8 older
recordings are held at the start of m+1, room is made at the end of m+1,
unless a copy event cancels the new recording in m+1:

* If a held recording that is redirected by a restart lookup merged in m or
  earlier is pending (the head when it is pending, or any recording behind
  the head), the youngest such recording is dropped without a write-back,
  and the new recording takes its place as the youngest.
* Otherwise the new recording is dropped.

Either drop takes effect after the beat rules below, as a cancel in m+1
would: when the beat of m+1 arms or opens the dropped recording, the
recording after it, if any, becomes the head, pending. The queue thus never
holds more than 9 recordings. A restart lookup begins every redirect of
fetch's own (Integration notes, section Fetch unit), so recordings that
fetch never reads are redirected before a new path's recordings arrive, and
they cannot keep the new path out. A stream that lags the predictions
without a redirect still reaches every held recording in turn, so the
recordings that do not fit are the ones lost.

An access beat (``l1i_access_valid`` in cycle a) is captured at the end of a
and processed in a+1 against the queue as it stands at the start of a+1, so
a recording inserted in a+1 does not see it. Let X be the accessed line. The
recordings behind the head are the later ones, and where several of them
qualify in a rule below, the oldest of them (R) is taken. Skipping to R drops
every recording ahead of R without a write-back, and R becomes the head. The
first rule that applies is taken.

1. Head open, and X equals the base of a later recording that is the second
   or whose branch line was the line of the last beat it saw before this
   one. The head closes, the recordings between it and R are dropped
   without a write-back, and R becomes the head and opens with count 0 and
   vector 0.
2. Head open. Vector bit i is set when X = base+1+i (i = 0 to 11). The count
   then advances by one, and the head closes when the count reaches or
   passes window+1. If X equals the branch line of a later recording, the
   block then skips to R, which is armed. Otherwise the next recording, if
   any, becomes the head, pending.
3. Head armed and X equals its base. The head opens with count 0 and
   vector 0.
4. Head pending or armed and X equals its branch line. The head is armed
   (or stays armed).
5. Head armed. The head is dropped without a write-back, because its branch
   was not followed. If X equals the branch line of a later recording, the
   block skips to R, which is armed. Otherwise the second recording, if
   any, becomes the head, pending.
6. Head pending and X equals the branch line of a later recording. The block
   skips to R, which is armed, because the stream has passed every recording
   ahead of it.
7. Otherwise nothing changes.

A pending head never opens on its base directly, and no rule drops a head
for the number of beats it has waited. The branch line tells apart two
cases that the base alone cannot. A call below slot 15 returns into its own
line, so when the stream lags the predictions the call's line arrives after
the return's recording has been queued. That line arms the call's recording
instead of dropping it. When fetch redirects itself after a predicted call,
the call's target is never fetched. The recording is then dropped at the
first line other than the target that follows the call's line, or, if the
call's line was not fetched either, at the branch line of any later
recording. A copy event that cancels R in the cycle of the beat leaves the
recording after R as the head, pending.

When a recording closes and its vector differs from the footprint of its
kind in its word, it emits a write-back in that cycle. The write-back holds
its set, way and kind, and the word with that footprint replaced by the
vector. A recording whose vector equals the stored footprint closes without
a write-back.

The rules rely on the access stream showing a line only after the
prediction of that line's lookup has left the block (Integration notes,
section Access stream). A beat of a branch line that comes earlier finds no
recording to arm.

Known limits
------------

* Two recordings of one branch (same set, way and kind) can be queued at
  once. When the first emits a write-back and the second closes before that
  write-back is written, the second compares its vector with the old
  footprint. If the two are equal it emits nothing, and the first's
  write-back then stores the older of the two observations. Footprints are
  hints, and the next recording of that branch corrects it.
* The drop that makes room is decided on the queue as it stands at the
  start of m+1, so a recording is dropped even when the beat or a copy
  event of m+1 frees an entry.
* A restart lookup redirects every held recording, including those whose
  lines fetch read before it redirected. When the stream lags across such a
  redirect with the queue full, a recording of the new path takes the place
  of the youngest of them, whose footprint is then not recorded.
* After a flush, beats of discarded-path lines that were fetched before the
  redirect can still arrive, and they are processed after the flush has
  dropped every recording. Such beats affect a recording of the new path
  only when they show its branch line and then its base, and its footprint
  is then marked from discarded-path lines. The integration notes ask that
  these beats be left out of the stream where possible.


Expander, region filter and credits
===================================

Expansion
---------

An expansion started at merge m has a base line and a 12-bit vector. Line 0
is the base. Line i (1 to 12) is base+i, and it is pending when vector bit
i-1 is set. Line 0 is always pending until the mask stage.

* Compare stage (cycle m+1). The regions R0 = base[45:10] and R1 = R0+1 are
  compared with the tag of every valid filter entry as the filter stands at
  the start of m+1. An entry that is allocated at the end of m+1 loses its
  match.
* Mask stage (cycle m+2). M0 is the OR of the masks of the entries that
  matched R0, and M1 the same for R1, with the masks as they stand at the
  start of m+2. Line i is dropped when bit (base[9:6] + i) of {M1, M0} is
  set. The expansion then takes part in the request selection of m+2.

An expansion is filtered only once, in its mask stage. Its first line is the
first line that it sends, which is line 0 unless the filter dropped it.

Request selection
-----------------

In every cycle the candidates are taken in this order: the expansion in its
mask stage, then queued expansions whose first line has not been sent
(oldest first), then the other queued expansions (oldest first). E is the
first candidate with pending lines, and only E can send in that cycle. F is
the free count F(t) of the cycle (see Credits).

* Line a, the lowest pending line of E, is sent when F >= 1 if E has not
  yet sent its first line, and when F >= 3 otherwise.
* Line b, the next pending line of E, is sent when a is sent and F-1 >= 3.

Line a goes to ``l1i_pf0_*`` and line b to ``l1i_pf1_*`` in the next cycle.
Sent lines are no longer pending. The expansion in its mask stage then joins
the expansion queue if it still has pending lines. The queue has 4 entries,
and when it is full the oldest queued expansion is dropped to make room.
An expansion leaves the queue in the cycle in which its last pending line is
sent, and the queue is full when 4 expansions still have pending lines after
the selection.

The first line of an expansion started at merge m is therefore on
``l1i_pf0_*`` in cycle m+3, two cycles after its prediction, whenever F >= 1
in m+2. Later lines never take the last two credits.

Credits
-------

The block counts the prefetch requests outstanding at the L1-I. Reset sets
the count O to 0 and holds it there through the sweep, and credits returned
in that time are discarded. A credit returned on ``l1i_pf_credit`` in cycle
u is subtracted at the end of u+1. At the end of each cycle t

    O(t+1) = max(0, O(t) + sent(t) - returned(t-1))

where sent(t) is the number of lines selected in t (on the ports in t+1).
The free count of cycle t is

    F(t) = pool(t) - O(t), or 0 when that is negative

where pool(t) is the pool in force in t. While the pool is not lowered, O
never exceeds it. After a decrease O can stay above the new pool until
enough credits have come back, and nothing is sent until it has fallen
below the new pool (see Where requests meet).

Region filter
-------------

The filter has ``FILTER_ENTRIES`` entries, each a valid bit, a region tag
(line bits [45:10], 16 lines) and a 16-bit mask of lines sent, and one
round-robin pointer. At the end of each cycle u the lines on
``l1i_pf0_*`` and ``l1i_pf1_*`` in u update it, pf0 first. pf1 is judged
against the filter as pf0 left it, so when pf0's allocation overwrites the
entry that pf1's region matched, pf1 allocates the next entry.

* A line whose region matches a valid entry sets mask bit line[9:6] of that
  entry.
* A line whose region matches no entry writes the entry at the pointer with
  its region and that one mask bit, and the pointer advances by one
  (wrapping at ``FILTER_ENTRIES``).
* When pf0 and pf1 fall in the same region that has no entry, one
  allocation holds both bits.
* An allocation overwrites the entry at the pointer even when the other line
  of the cycle matched that entry.

Reset leaves every entry invalid and the pointer at 0.


Reset
=====

``rst_n`` is sampled by a two-stage pipeline, and the second stage is the
internal reset. Let ``rst_n`` be low in cycles r to r+N-1. The minimum
length is N = 1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cycles
     - What happens
   * - r+1 to r+N
     - First stage high. Both readies are loaded low at the end of each of
       these cycles.
   * - r+1
     - Last cycle in which a handshake can complete.
   * - r+2 to r+N+1
     - Internal reset. Every register is cleared at the end of each of
       these cycles.
   * - r+2
     - Last cycle in which ``fetch_pred_valid`` or a prefetch valid can be
       high.
   * - r+N+2+i
     - The sweep writes set i (i = 0 to 255) of every array invalid. The
       128-set C-BTB takes set i[6:0].
   * - r+N+258
     - Both readies are high for the first time.

No handshake completes in cycles r+2 to r+N+257. The lookups accepted in
r-1, r and r+1 get no prediction, while the lookup accepted in r-2 gets its
prediction in r+2. The first prediction after reset is in cycle r+N+262 at
the earliest.

Every output is known from cycle r+3 on, even when the block starts from an
unknown state (the readies from r+2), and stays low until the block has new
work.

Reset clears the configuration to its reset values, empties the return
stack and every queue, turns the path off and clears the count of
outstanding prefetch requests. Because the path is off, the first lookup
after reset must carry the restart bit. A reset that starts before the
readies have risen restarts the whole sequence from its own first cycle.


Where requests meet
===================

Lookup and update of one set
----------------------------

A lookup accepted in cycle c reads at the end of c+1. It sees every array
write whose slot is at or before c and none whose slot is at or after c+2.
Cycle c+1 is never an update slot. A retire write to the lookup's winning
U-BTB way in slot c+2 or c+3 cancels the lookup, and a write-back to that
way in those slots patches its word (see Copy events). Writes to other ways
of the set in those slots are not seen. The same rule applies to a C-BTB
refill, which raises no event.

Retire update and write-back of one way
---------------------------------------

* A write-back queued behind a retire update to its set and way is removed
  at the write slot of the update. This includes a write-back that is
  emitted between the read and write slots, or in the write slot itself.
* A write-back queued ahead of the update is written first, and the update
  then writes both footprints of the way to zero.
* Two write-backs of different kinds to one way both take effect, because
  the first one's refresh updates the second. Of two of the same kind the
  later one is written last.
* Updates of one branch take effect in order, because each retire update
  reads after the write slot of the entry ahead of it.

Fill and pending refill
-----------------------

A fill replaces a pending refill that has not been written by the end of the
cycle in which the new slot words are formed, and the older refill is lost.
A pending refill that is written in that same cycle is not lost, and the new
one waits for the next free slot.
A retire update or write-back at the head of the update queue always goes
before a pending refill.

Flush and lookups in flight
---------------------------

For a flush accepted in cycle f, the lookups that merge in cycles up to f
keep their side effects, but the stack is emptied and the recordings are
dropped at the end of f+1. The lookups merging in f+1, f+2 and f+3 were
accepted in f-2, f-1 and f, and they are off path even when they carry the
restart bit. A restart that the fetch unit sent for a redirect of its own
just before the flush therefore has no side effects. Lookups merging from
f+4 on are off path unless they carry the restart bit. Every lookup still
gets its prediction. The fetch unit sends its restart lookup only after the
flush has been accepted (Integration notes, section Fetch unit), so the
restart lookup is accepted in f+1 or later and merges in f+4 or later.

Filter update and compare
-------------------------

For an expansion started at merge m:

* Lines that were on the prefetch ports in m+1 or earlier are seen by its
  mask stage when their region already had an entry at the start of m+1.
* A region allocated at the end of m+1 is not seen, even if it is R0 or R1.
* Lines on the prefetch ports in m+2 are not seen, so the expansion can
  request such a line again.

Credit return and request
-------------------------

A credit returned in cycle u can pay for a line selected in u+2 at the
earliest, which is on the ports in u+3. The outstanding count stops at zero
only when the L1-I returns more credits than it holds requests from the
block, which the integration notes rule out.

Configuration and work in flight
--------------------------------

For a configuration accepted in cycle a:

* ``ubtb_enable`` and ``cbtb_enable`` apply to lookups whose read stage is in
  a+1 or later. Retire updates ignore ``ubtb_enable``.
* ``cbtb_enable`` applies to fills that arrive in a+1 or later. A pending
  refill is still written after ``cbtb_enable`` falls.
* ``prefetch_enable`` applies to expansions started at merges in a+1 or
  later. When it falls, the expansions in their compare and mask stages and
  in the queue are dropped, and no prefetch is sent from cycle a+2 on.
* ``recorder_enable`` applies to recordings inserted in a+1 or later. When it
  falls, every recording is dropped at the end of a+1. While it is low the
  recorder holds nothing and access beats are ignored, from the beat
  processed in a+1 on. Write-backs already queued are kept.
* A new window applies to the open recording from the beat processed in
  a+1. The recording closes at the first beat after which its count reaches
  or passes the new window+1, so a window lowered below the count already
  reached closes it at its next beat under rule 2.
* A pool change from P to P' (both after the rule for values 0 to 2) is
  used by the request selection from cycle a+1 on, as F(a+1) =
  P' - O(a+1). The outstanding count itself does not change. When a
  decrease leaves O(a+1) at P' or more, nothing is sent until O has fallen
  below P'. The requests outstanding never exceed the larger of P and P'.

Reset and each port
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Outcome of a reset starting in cycle r
   * - fetch request
     - Handshakes complete up to r+1. Lookups accepted in r-1, r and r+1
       get no prediction. The first handshake is in r+N+258 at the earliest,
       and it must carry the restart bit.
   * - fetch prediction
     - A prediction can appear up to r+2. None appears in r+3 to r+N+261.
   * - back end
     - Handshakes complete up to r+1. No packet accepted before the reset
       has any effect after it, and configuration is back at its reset
       values.
   * - L1-I fill and access
     - No fill or access beat that arrives before r+N+258 has any effect
       after the reset.
   * - prefetch requests
     - A request can appear up to r+2. None appears from r+3 until an
       expansion started after the reset sends.
   * - prefetch credits
     - Returns in cycles up to r+N+257 have no effect. The L1-I must drop
       the requests it holds from the block when the block is reset and
       return no credit for them.


Revisions
=========

Everything above describes the base revision. Two late changes give the
ECO revision: the write slot and stale expansions. Each can be built alone,
so four builds exist, but only the base and the revision with both are
delivered. A rule below holds in every build that contains its change, and
every rule above that it does not replace still holds there.

Write slot
----------

In the base an update slot comes only when the fetch unit leaves a cycle
without a lookup. With the write slot the block makes such cycles itself
while the update queue is long.

Let q(t) be the update-queue count at the end of cycle t, after the entries
of that cycle have entered and left. A cycle t is a forcing cycle when

* a lookup is accepted in t, and
* q(t) >= 6.

``fetch_req_ready`` is low in the cycle after a forcing cycle. No lookup is
accepted in that cycle, so the cycle after it is an update slot, and the
head of the queue takes it by the base rules. Reset and the sweep still
hold both readies low as in the base, and nothing else lowers
``fetch_req_ready``.

* A forcing cycle is never followed by another one, because no lookup is
  accepted in the cycle after it.
* The slot that a forcing cycle makes is always one that the head can use.
  It follows a cycle with a lookup, so it is never the cycle after the
  head's read slot.
* With a lookup presented in every cycle and q at 6 or more, the ready is
  low in every second cycle. A retire update at the head then costs two
  ready-low cycles (read slot and write slot) and a write-back one.
* What is written first is unchanged: the head of the queue, in order, and
  a pending refill only in a slot that the head cannot use.

With the write slot a footprint write-back is dropped when the queue count
at the start of its cycle is 5 or more, one below the forcing level, in
place of the base's 6. Otherwise a write-back admitted at a count of 5 would
raise q to 6 and cost a lookup cycle of its own, and under retire pressure
the queue rests at 5 entries, not 6. Only retire updates enter at a count
of 5 or more.

``be_ready`` keeps its base rule (held(t) < 7), and held(t) never exceeds
7. With a lookup presented in every cycle ``be_ready`` is low for at most 4
consecutive cycles, and for at most 5 with any pattern of fetch traffic,
because an idle fetch cycle can take the head's read slot and leave the
next forced slot unusable. In the base it stays low for as long as the
fetch unit presents a lookup in every cycle.

A stream of one retire update per 40 lookups, with a lookup presented in
every cycle, gives 40 / 42 = 0.952 lookups per cycle at any rate of
write-backs, which are then dropped. The queue rests at 5 entries between
retire updates, and those entries are written only as later retire updates
push them to the head or as fetch idles. A pending refill likewise waits for
a slot that the head cannot use or for an idle fetch cycle, as in the base.

Stale expansions
----------------

The block keeps a 2-bit epoch, 0 after reset. A flush accepted in cycle f
advances it by one (modulo 4) at the end of f+1. Every expansion carries the
epoch in force in the cycle of its merge, in its compare stage, its mask
stage and the expansion queue.

An expansion is stale in cycle t when its epoch differs from the epoch in
force in t. A stale expansion takes no part in the request selection of t,
and it is removed at the end of t: from its stage, or from the queue with
the entries behind it moving up.

For a flush accepted in cycle f this gives:

* Expansions started at merges up to f-1 can still send lines selected in
  f+1, which are on the prefetch ports in f+2. An expansion started at the
  merge in f is in its mask stage in f+2, where it is already stale, so it
  sends no line at all, not even its first. Its lookup was accepted before
  the flush and belongs to the discarded path.
* From f+2 on every one of them is stale. None of their lines is selected
  in f+2 or later, so none is on the ports from f+3 on, and all are gone at
  the end of f+2.
* Lookups merging from f+1 to f+3 are off path and start no expansion. The
  first expansion of the new path starts at a merge in f+4 or later, with
  the new epoch.
* Lines already on the ports stay outstanding, and their credits return as
  in the base. The region filter keeps the lines that were sent.

Since a stale expansion is removed in the first cycle in which it is stale,
no expansion lives through two epoch moves. After four flushes the epoch
repeats, and an expansion queued before them is long gone, however the
flushes are spaced and whether or not credits were free. The repeat
therefore needs no rule of its own.

Flushes in consecutive cycles advance the epoch in consecutive cycles.
