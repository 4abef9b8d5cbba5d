=============
Design review
=============

The architecture plan of Owasco-BTB was reviewed before any design work,
from the requirements and the plan alone. The review worked concrete cases
through the plan by reading: normal traffic, limits, errors and mode
changes, and the area, pin, timing, clock and power budgets, which it
recomputed. It reported only faults that it could show with a failing case.
Its findings R1 to R15 are described in the plan review, each in the
section of its number. A second review of the corrected plan worked four
further cases, S1 to S4. T1 and T2 came up later, and V1 to V14 are the
findings of the review of the amended plan (second table). Every fix below
is part of the Owasco-BTB specification, the Owasco-BTB interface or the
integration notes.

Bench runs are named as the testbench runs them (``bench test=NAME``). The
ECO revision runs the same bench with its own patch applied.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With every queue entry a two-slot read-modify-write, the write-slot
       change lowers ready for one cycle at a queue of 6, the head's write
       never gets its slot, and ``be_ready`` still falls.
     - serious
     - Write-backs take one slot and write the word captured at prediction
       to a held set and way. Retire updates keep two slots, and the change
       lowers ready for every slot the head needs. Write-backs are dropped
       at a queue of 6.
     - ``bench test=backpressure``, and in the ECO revision
       ``bench test=backpressure,write_slot`` (ready-low cycles counted per
       entry kind, ``be_ready`` never falls at one retire update in 42
       cycles, arrays match the model)
   * - R2
     - Line L predicts a call at slot 5, and lookup L+1, accepted one cycle
       later, predicts a return that pops the call's entry although fetch
       follows the call.
     - serious
     - The merge stage tracks the addresses that the last on-path
       prediction allows, and ``fetch_req_restart`` marks the first lookup
       after a redirect. Off-path lookups have no side effects.
     - ``bench test=offpath``
   * - R3
     - A lookup accepted in f-1 hits a call, a flush accepted in f empties
       the stack, and the lookup then pushes on the discarded path.
     - serious
     - A flush ends the path. Every lookup that merges after it takes effect
       is off path until the next restart.
     - ``bench test=flush`` (flush in each cycle from c-1 to c+4 around a
       call and around a return)
   * - R4
     - Call A's recording is closed by call B's merge before the decoupled
       access stream reaches the callee, so A's footprint is written back
       nearly empty.
     - serious
     - Recordings wait in an 8-entry queue, open when the access stream
       reaches their base line and close at the window's end or the next
       base line.
     - ``bench test=recorder`` (access lag of 0, 4 and 16 blocks and a
       30-cycle miss give the same footprint)
   * - R5
     - A retire update for call C at slot 3 matches jump J at slot 9 of the
       same line at or after its offset and overwrites it.
     - serious
     - Update reads match valid, tag and offset exactly. Write-backs go to a
       held set and way and are cancelled when the way is rewritten.
     - ``bench test=sameline``
   * - R6
     - With a pool of 4 and late credit returns, one hit's 12-line footprint
       spends the pool and the next hit's first line leaves 8 or more cycles
       after its prediction.
     - serious
     - Two credits are kept for first lines, and the pool is 3 to 15. The
       bound under that rule is derived in the specification, section
       Footprint path.
     - ``bench test=credits``
   * - R7
     - A lookup arriving after idle cycles finds the lookup gate closed,
       because its enable was set a cycle ahead, and holding the gate open
       leaves 630 edge flops ungated.
     - serious
     - Each port's first register has a leaf gate enabled by that port's
       valid in the same cycle. Unit gates take registered valids.
     - ``bench test=idle_start``, the gated-flop share of the synthesis
       netlist, the idle-to-full power ratio
   * - R8
     - An expansion waiting for credits through four flushes sees the 2-bit
       epoch come round to its own value and sends lines of a discarded
       path.
     - serious
     - A flush that moves the epoch to e+1 also drops entries that carry
       e+1.
     - ECO-revision ``bench test=offpath,flush,stale_expansions`` (no free
       credit, one queued expansion, then 1, 3, 4 and 5 flushes, two cycles
       and one cycle apart). In the exact rule a stale expansion is removed
       in its first stale cycle, so no entry lives to the repeat (E6 row).
   * - R9
     - After a reset of the block alone with 4 requests outstanding, the
       late return of their credits allows 8 outstanding against a pool of
       4.
     - serious
     - The count saturates at the pool and ignores returns during reset and
       the sweep, and the L1-I drops the block's outstanding prefetches on
       its reset.
     - ``bench test=reset`` (returns in every cycle of reset, sweep and
       after, outstanding requests checked against the pool)
   * - R10
     - Registered readies still show high in the first cycle of internal
       reset, so a lookup and a packet accepted then are lost.
     - serious
     - Both readies are cleared from the first reset stage and stay low
       through the sweep. The interface lists the lookups that lose their
       predictions.
     - ``bench test=reset`` (minimum length from random starts with both
       valids held high, and a lookup in the first cycle after the sweep)
   * - R11
     - Clocking the macros after their launching registers adds the 50 ps
       fakeram hold to all 652 inputs, about 1,300 buffers on the access
       path.
     - minor
     - The SRAM clock pins arrive 20 to 40 ps before the launching
       registers, paid from the access cycle.
     - fast-corner hold report at the fakeram pins after the clock tree,
       with the count of hold buffers there
   * - R12
     - At SS the channel select, the winners' offset compare, the column
       crossing and the final select take 300 to 390 ps against 110 ps
       planned.
     - minor
     - The read cycle is budgeted at 960 of 1,250 ps, with the offset
       compare beside the data select and 100 ps of slack kept.
     - placement timing report, read-cycle register
   * - R13
     - M6 is the only east-west signal layer over the macro columns, and
       about 480 wires would cross the way-1 column on it.
     - minor
     - East-west buses run through the north band and enter the channels
       from the north. Only the channel-B result crosses the columns.
     - global-route congestion map after placement, no overflow over the
       way columns
   * - R14
     - The west edge was counted at about 120 pins and the north at 565.
     - minor
     - The counts are 103 west, 566 north, 100 east and 19 south.
     - floorplan check, pin sides against the port list
   * - R15
     - The kit's fakeram models OR a write into the old word and return X
       while disabled, so the sweep leaves X and ``fetch_pred_hit`` goes
       unknown.
     - minor
     - Each wrapper has its own model that overwrites and defines read data
       only in the cycle after a read.
     - four-state reset simulation from unknown memories through the sweep
   * - S1
     - A flush held back by a low ``be_ready`` turns off a path that fetch
       has already restarted, so the correct path loses its side effects.
     - serious
     - No change to the block. Fetch sends its restart lookup only after the
       flush is accepted, and its stall frees slots that drain the queue.
     - ``bench test=flush`` (flush waiting behind ``be_ready``, fetch
       stalled until it is accepted)
   * - S2
     - A lookup of X still in flight while a retire update replaces X's way
       escapes the cancel, and its stale footprint word lands beside the new
       entry.
     - serious
     - The lookup in merge applies the copy events of its read and merge
       cycles, and so do the popped stack entry and the open recording.
     - ``bench test=sameline`` (the cycle-by-cycle case)
   * - S3
     - A false U-BTB or return-buffer hit can never be removed, because a
       retire update can only write a branch.
     - serious
     - Retire update type 2'b00 invalidates an exact match in the U-BTB and
       the return buffer.
     - ``bench test=sameline`` (stale jump at slot 3, real jump at 9, and a
       stale return-buffer entry)
   * - S4
     - Lookups in flight that match a taken target take effect, and fetch
       then requests them again, so a return in the target line pops twice.
     - serious
     - Lookups in the shadow of an on-path hit are off path unless they
       restart, and fetch discards them.
     - ``bench test=offpath`` (L jumps to L+1, which returns with stack A,
       B, and B alone is popped)

   * - T1
     - Fetch redirects on its own inside the shadow of an on-path hit. Its
       restart lookup is on path, but the lookups after it are still in the
       shadow and lose their side effects.
     - minor
     - A restart lookup that merges ends the shadow in force (Owasco-BTB
       interface, section On-path tracking).
     - ``bench test=offpath`` and ``bench test=random`` against the model
   * - T2
     - A call below slot 15 returns into its own line, so with the access
       stream 8 or more lines behind the predictions the call's own line
       reaches the recorder after the return's recording is queued. The
       pending call recording was dropped there as passed over, and every
       callee shorter than the lag lost its footprint.
     - serious
     - A pending head opens only on its own base line and is dropped as
       passed over on its 32nd access beat. Only an open head is closed by
       the next recording's base. The 32-beat drop was later replaced by the
       branch-line rules of V1.
     - ``bench test=recorder`` (call at slot 2, four-line callee, lags of
       0, 4, 8 and 16 lines and a 30-cycle miss give one vector)

T1 was found while the specification was written and T2 by the testbench's
recorder run. Both change a rule of the plan. The amended plan was then
reviewed from the requirements and these documents alone, by reading, and
the review found V1 to V14.

R1 and R8 concern the two late changes. Their fixes hold for the planned
changes, and the exact rules of both changes got a review of their own
(third table).

Review of the amended plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Lookup J misses on path and J+1 hits a call to T1, whose recording
       becomes a pending head. Fetch finds a jump in J that the U-BTB
       lacks and redirects itself, so T1 is never fetched. Each later
       recording's base passes while the stale head waits, and each is
       dropped in turn after 32 beats, so nothing is written back until a
       flush.
     - serious
     - Every recording holds its branch line. A head is armed by its branch
       line and opens only on its base after that. An armed head that sees
       another line is dropped, and a pending head is dropped when a later
       recording's branch line appears (Owasco-BTB interface, section
       Footprint recorder, and W1).
     - ``bench test=recorder`` (fetch's own redirect after a call hit, and
       the next recording still writes its footprint)
   * - V2
     - Fetch's own restart Y is accepted in f-1 and a flush in f. Y merges
       in f+2 with its restart bit, counts as on path, and pushes onto the
       emptied stack, queues a recording and starts an expansion.
     - serious
     - The lookups that merge in f+1, f+2 and f+3 are off path whatever
       their restart bit.
     - ``bench test=flush`` (restarts accepted in f-1 and in f around a
       flush)
   * - V3
     - The first-line bound assumed on-path hits five cycles apart, which
       fetch redirects inside a shadow and flushes four cycles apart both
       break. With a pool of 3 and credits returned after 9 cycles a first
       line then leaves 5 or 6 cycles after its prediction.
     - serious
     - No design change. The specification states the bound with its
       conditions (hits at least five merge cycles apart, credits back
       within 8 cycles, no pool decrease pending), derives the 8 cycles, and
       says what a first line waits otherwise (section First-line bound).
     - ``bench test=credits``: 36 first lines inside the conditions, each
       asserted at two cycles after its prediction, and the specification's
       six-call case outside them asserted at 2, 2, 2, 10, 10 and 10
       cycles. The run's own random part redirects inside shadows and
       returns credits after 8 to 30 cycles, so its first lines are
       mostly outside the conditions and are counted, not asserted.
       ``bench test=first_lines`` measures the miss outside them (W6)
   * - V4
     - The unit gate enables were described as set a cycle ahead from
       registered valids, which cannot see a lookup, packet, fill or access
       beat arriving after idle cycles, nor a reset from an unknown state.
     - serious, against the document only
     - No RTL change. Each enable flop also takes the ports' valids of the
       same cycle and the first reset stage, and the port leaf gates hang
       on the free clock. The specification now says so, with the budget
       from the west and east pins to the enable flops.
     - ``bench test=idle_start``, the four-state reset check
   * - V5
     - The pool is lowered from 15 to 3 with 13 requests outstanding.
       Clamping the free count to the new pool loses the deficit, so under
       continuous demand 13 stay outstanding.
     - minor
     - The block counts outstanding requests and the free count is the
       pool less that count, so nothing is sent until fewer than the new
       pool are outstanding.
     - ``bench test=config`` (pool lowered with requests outstanding, the
       L1-I model checks the pool once outstanding requests have drained
       below it)
   * - V6
     - The window is lowered below an open recording's count. The interface
       said the recording closes when the count reaches window+1, which it
       has already passed, while the RTL closes at count >= window+1.
     - minor
     - Interface text corrected to "reaches or passes". No design change.
     - ``bench test=config``
   * - V7
     - Two recordings of one jump (same set, way and kind) are queued. The
       second closes equal to its old captured word and emits nothing, and
       the first's queued write-back then stores the older observation.
     - minor
     - None. Footprints are hints, and the next recording of that branch
       corrects it. Listed as a known limit in the interface.
     - known limit, no test
   * - V8
     - After a flush, late beats of discarded-path lines are processed after
       the recordings were dropped, and a new recording could open on a
       discarded-path occurrence of its base.
     - minor
     - Mostly removed by V1, because a recording must see its branch line
       and then its base. The rest is a known limit, and the integration
       notes ask the access stream to leave out such lines where it can.
     - known limit, no test
   * - V9
     - A lone recording was dropped when the access stream lagged by 32 or
       more lines (the 32-beat drop of T2).
     - minor
     - The beat limit is gone with the branch-line rules of V1.
     - ``bench test=recorder``, ``bench test=random`` against the model
   * - V10
     - A retire update takes two slots, where the requirements say each
       array write costs one lookup slot.
     - minor
     - None. The write takes one slot, and the read before it is an array
       access of its own, as R1 settled. The specification states the
       cost: two slots per retire update, one per write-back.
     - ``bench test=backpressure``
   * - V11
     - The specification's rules (a 192 x 128 um core, a 1.08 um margin,
       height on the 2.16 um grid) give a die of 194.16 x 131.76 um, which
       is not 3:2.
     - minor
     - The outline is 194.40 x 129.60 um, exactly 3:2, with a 2.16 um
       margin, frozen at RTL freeze. The documents follow the flow.
     - floorplan check (outline aspect)
   * - V12
     - The documents put the 441 fill pins into the 28 um gap between the
       C-BTB macros while giving the north edge a mean spacing of 0.34 um,
       which holds nowhere near the gap.
     - minor
     - The specification gives the spans of the placed pins. 413 fill pins
       stand over the gap on every second M5 and M7 track, and 28 over
       slot 0 and west of it.
     - pin spans read from the placed layout, floorplan check of pin sides
   * - V13
     - A reset of the block alone tells neither fetch nor the L1-I, so
       fetch's next lookup may lack the restart bit and the L1-I may return
       credits for requests the block no longer counts.
     - minor
     - Integration rule: the core's reset controller that drives ``rst_n``
       also tells fetch (restart on the first lookup after
       ``fetch_req_ready`` rises) and the L1-I (drop the block's requests).
     - no block test, a rule for the neighbours
   * - V14
     - A flush that no fetch redirect follows leaves the path off, so the
       block stops pushing, recording and prefetching.
     - minor
     - Integration rule: every flush is followed by a restart lookup.
     - no block test, a rule for the neighbours

The review found no fault in on-path redirects inside a shadow, the C-BTB
next slot, the update queue maximum of 8, slot use, the read-modify-write
hazard, the refill race, reset timing, credit saturation after reset, the
area at 46%, the flop count, the pin counts, the read and access budgets,
the channel track arithmetic, scan, the IR split and the epoch rule of the
stale-expansion change.

Review of the late changes
--------------------------

Once the exact rules of both changes were written into the specification
and the interface, they were reviewed from the requirements and those two
documents alone. The review worked the queue, slot, forcing and
``be_ready`` rules cycle by cycle, searched every pattern of lookups, retire
updates and write-backs from an empty queue in a small cycle model of those
rules, and ran steady workloads through it. Its findings are E1 to E6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - One retire update per 40 lookups with a lookup in every cycle. The
       forcing stops once q falls below 6, so the queue rests at 5, and a
       write-back admitted at 5 raises it to 6 and costs a stall of its
       own. At one write-back per 40 lookups the block gives 0.930 lookups
       per cycle against the goal of 0.95.
     - serious
     - With the write slot, write-backs are dropped at a start-of-cycle
       count of 5, one below the forcing level. The block then gives 0.952
       at any write-back rate.
     - ECO-revision ``bench test=backpressure,write_slot`` (retire
       pressure, ``FIGURE lookups_per_cycle`` at 0.95 or more, ``be_ready``
       never falls)
   * - E2
     - The rule adds nothing to the SRAM enable and address select, where
       the requirements place the change. The path that carries it runs
       from the recorder's write-back and the queue count to the ready
       register at the west edge, and no budget covers it.
     - minor
     - None in the logic. The placement is the design's own choice, kept as
       a deviation from the placement that the requirements state: a forced
       slot reaches the arrays through the base's select, so the read cycle
       keeps its margin. The specification states the deviation and its
       reason, and the ECO records the slack of that path beside the read
       cycle's.
     - the ECO record in runs/ (slack of ``fetch_req_ready`` and of the
       read cycle before and after)
   * - E3
     - A fetch unit that idles in the cycle after a read slot lets the head
       read, wastes the next forced slot and stretches ``be_ready`` low to
       10 cycles, against the 9 stated for any traffic.
     - minor
     - The bounds are stated per traffic: with the drop at 5, at most 4
       cycles with a lookup in every cycle and 5 with any traffic.
     - ECO-revision ``bench test=backpressure,write_slot`` (longest low
       run asserted)
   * - E4
     - A write-back admitted at a count of 5 was the seventh entry,
       against the text "the entries above 6 are retire updates".
     - minor
     - The text now says that only retire updates enter at a count of 5
       or more.
     - documents only
   * - E5
     - With a lookup in every cycle the queue rests at 5 entries and a
       pending refill gets no slot, so five retire updates and a refill
       wait until more updates arrive or fetch idles.
     - minor
     - No fix. The base holds them back too, for as long as fetch never
       idles. The interface states both effects.
     - documents only
   * - E6
     - A flush accepted in cycle f while an on-path call merges in f. The
       call's expansion is in its mask stage in f+2, where it is already
       stale, so its first line never leaves, which the first-prefetch
       bound did not allow for.
     - minor
     - The exception is stated in the specification and the interface.
       The lookup was accepted before the flush and belongs to the
       discarded path.
     - ECO-revision ``bench test=offpath,flush,stale_expansions`` (flush in
       the merge cycle leaves the expansion stale)

The review found no fault in the forced slot's use by the head (never the
cycle after its read slot, never two stalls back to back), the order of
writes, the queue maximum, deadlock, flush and restart timing around forced
stalls, reset and the sweep, the epoch's advance and staleness, the repeat
after four flushes, ``prefetch_enable`` and pool changes, credits and the
reserved first-line credits, and the clocks of the new flops.

Review of the compact derivative
--------------------------------

The plan of the compact derivative (Owasco-BTB specification, section
Compact derivative, in its first form with candidates A and B) was reviewed
from the requirements and that plan alone. The review recomputed the
outline, the least height of the base's macro stack, the channel width, the
read-cycle distances, the drop and the pin pitches, and found them right.
It showed four faults, C1 to C4. The chosen plan is candidate B as fixed
below, so it needed no further review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - In candidate A, with 19 um channels and a 15 um spine, the east
       strip and the band east of the C-BTB pair hold about 3,790 um2 of
       rows against about 3,200 um2 of filter, expander, recorder and
       update path (85%).
     - major
     - Each candidate is judged first by its row area per region after
       halos against the cells placed there, with no region above about
       65%. A placed its refill at 73.6% and channel B at 67.9%, and was
       not chosen. B's densest region is the middle band at 66.0%.
     - ``runs/compact.rst``, section Trials (``make regions`` and the
       placed density pictures of both candidates)
   * - C2
     - In candidate A the C-BTB pair sits 3.4 um above the columns, so no
       rows lie between. That corridor gives about 215 east-west tracks
       against channel A's 230 north-end wires, and the refill fills 85%
       of the 514 um2 gap between the pair.
     - major
     - A was not chosen. In B no macro stands at the north end of either
       channel, and the refill has the rows under the C-BTB pair.
     - ``runs/compact.rst``, section Trials: A's global route and
       congestion map (3.2% of the die above what detailed routing fills,
       refill at 73.6%), and the fill predecode slack of both candidates
   * - C3
     - In candidate B, with each footprint macro over its entry macro's
       pin edge, the C-BTB pair and its 28.1 um gap (61.5 um) fit no open
       stretch of the north row.
     - major
     - The north row holds the C-BTB pair at the west edge and then the
       two footprint pairs side by side (138.2 um with the gaps between
       macros standing back to back). Footprint channel A stands 28.4 um
       east of channel A, which the read cycle pays.
     - ``make check-floorplan GRADE=compact`` (every macro legal, every
       pin edge facing rows; seen failing on a turned macro), and the
       read-cycle register's slack of B, 235.0 ps at placement and
       215.8 ps routed (``runs/compact.rst``)
   * - C4
     - Routed utilization near 66% fails the base's own 40 to 60% band,
       and 60% silently replaces the 46% starting utilization.
     - minor
     - The 46% stays the base's and the ECO revision's. The derivative's
       60% is its own, written with its reason in the specification, and
       its checks take their own band (57 to 60% at the floorplan, 57 to
       70% placed and routed).
     - ``make checks-compact`` (66.0% routed, in the band), and the same
       check on the base's band, seen failing (``runs/compact.rst``,
       section Sign-off)

Review of spare cells and metal-only changes
============================================

The section on spare cells and metal-only changes was reviewed against the
flow's stage order, the tree builder, the router and sign-off's frozen
check. The review showed five faults, M1 to M5, which the specification now
fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Rerouting the stale-expansion nets also moves neighbouring nets and
       a port gate's trunk. The access registers clock a few ps later at FF,
       the base's thin hold on an access input goes negative, and the
       frozen check, which compares cells, places and sinks, still passes
       with no cell left to repair it.
     - serious
     - Only the touched nets are drawn, in a session from the DEF in which
       every other net is a special net of its own shapes, and their wiring
       is spliced into the base's DEF. The grid's M8, M9, V7 and V8 stay in
       the frozen check.
     - ``make check-nets`` (every net outside the touched list keeps its
       wires and vias, 46,821 nets compared on the metal revision; seen
       failing on a DEF with one moved wire in ``tests/metal_checks.py``),
       and sign-off hold at FF on the metal revision
   * - M2
     - Spares kept from changes as soon as they are placed stop the tree
       builder at the first spare flop, whose clock pin it must move onto a
       leaf.
     - serious
     - Spare gates and ties are kept from repair when placed, spare flops
       only after the tree. A check at the end of the base build finds every
       spare at the master and place recorded when it was placed.
     - The tree stage of the base with 57 spare flops as sinks, and ``make
       check-spares`` (seen failing on a resized and on a moved spare,
       ``tests/cases/spares``, in CI)
   * - M3
     - Spares placed after the scan stage's untimed placement stay where the
       cones were, while the timing-driven placement moves the expander,
       the queue count and the ready register elsewhere, so the expander's
       tightest path gets spares at a distance and no sizing.
     - major
     - Spares are placed after the last timing-driven global placement and
       before repair, and the spare flops join their stripe's chain there,
       beside registers of their clock group, in chains balanced to one
       flop. The mapped logic keeps the patches' structure, and the spare
       flop is the x2 size of the epoch register.
     - ``make check-floorplan`` on the base (chains of 901 and 902 flops, every
       chain as written; seen failing on an unbalanced chain in CI), the
       extra groups within 3.5 um of their cones' cells, and the changed
       endpoints' slack in the metal revision beside the all-layer one
       (``runs/metal_revision.rst``)
   * - M4
     - A later release changes a setting, the base is rebuilt, and the
       metal change with its frozen check, equivalence and layer comparison
       all pass against the new base, while the released base layers
       differ.
     - serious
     - The release records a digest of each GDS layer below M1 and of the
       placement of the base (``eco/base_digest.txt``). The metal stage and
       ``make checks-metal`` fail unless the frozen base matches it.
     - ``make check-base-digest`` on the release's base, and the same check
       seen failing on a base built with one setting changed
       (``runs/metal_revision.rst``)
   * - M5
     - Each sign-off run draws 52 of 260 windows and the coverage bar lets
       2% of the wire go undrawn, so the few dozen windows that the rerouted
       nets and used spares cross can all go unchecked.
     - major
     - Every window that a touched net or used spare crosses is drawn by a
       listed sign-off draw with seeds picked for it, and a window that no
       draw reaches is run through the flow's deck as the compact
       derivative's stand-in does.
     - ``make drc-touched-metal``, which lists the touched windows of the
       metal revision with the draws or the stand-in clip that checked each
       and passes (release 1.7: all 35 by listed draws; seen failing with no
       draws and on a stand-in that did not pass), in
       ``runs/drc_coverage.rst``, sections Metal revision and Release 1.7

Later findings
--------------

W1 to W6 came up after release 1.6, from concrete cases worked through the
recorder rules, the constraints and the first-line check. W3 was found by
reasoning about the fix of W1. W7 came up after release 1.7, from a case
that the fix of W1 leaves, and W8 after release 1.8, from a lagging stream
that the fix of W7 fails.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - Two predicted calls that fetch never reads (restart lookups of L0,
       then L1, then L2). The first's recording stays the pending head,
       since only the second's branch line passed it, every later recording
       queues behind it, and once eight are held each new one is dropped,
       until a flush. V1's case with two unfetched calls in place of one.
     - serious
     - A beat that shows the branch line of any later recording skips to
       the oldest such recording, which is armed, and drops every recording
       ahead of it without a write-back, from a pending head and from an
       armed head whose branch was not followed (interface rules 5 and 6).
     - ``bench test=recorder`` (``recorder_unfetched``: C2 to C5 each write
       back 0x00F and prefetch it; ``recorder_armed_skip``)
   * - W2
     - A head closed by its window on the beat that is the next
       recording's branch line. The next recording becomes the head
       pending, its base cannot open it, and it records nothing.
     - minor
     - The closing beat skips to a later recording whose branch line it
       shows (rule 2).
     - ``bench test=recorder`` (``recorder_window_skip``, windows 2 to 6)
   * - W3
     - With W1 fixed, an open head, a second recording that fetch never
       reads, and the third's branch line followed by its base inside the
       head's window. The head marks both lines and the third records
       nothing, because only the second's base closes an open head.
     - minor
     - An open head also closes at the base of a later recording whose
       branch line was the last beat it saw (rule 1), and the recordings
       between are dropped.
     - ``bench test=recorder`` (``recorder_open_skip``, also with one line
       between the two, where the third records nothing)
   * - W4
     - The constraints derated the fakeram views by ``-cell_delay`` alone,
       so their 50 ps setup and hold checks stood unguarded, where the
       access-cycle budget counts 55 ps.
     - minor
     - Both checks grow by 10% (``-cell_check``) in both modes, so sign-off
       reads 55 ps for each.
     - sign-off slack (the library setup time of 55 ps at every macro
       input)
   * - W5
     - The functional mode held ``scan_en`` at 0 and the shift mode at 1,
       so no path from it to the scan enables, clock-gate test enables or
       SRAM enable gates was timed at sign-off or in the hand-off views,
       although capture may run at the functional clock.
     - minor
     - The functional mode times ``scan_en`` as a south input, and its
       hand-off constraints and timing models carry it. The shift mode
       still holds it high.
     - sign-off slack and constrained in the functional mode
   * - W6
     - The requirement bounds every first prefetch at 4 cycles after its
       prediction. With a pool of 3, credits back after 8 cycles and six
       restart lookups that hit in consecutive cycles, the last three first
       lines leave 10 cycles after their predictions. The bench deleted
       every first line that found no credit, so none was ever reported.
     - serious
     - None in the design, because no design that keeps to its credits can
       send six first lines within 8 cycles from a pool of 3. The bound
       holds under the specification's three conditions, and the miss
       outside them is listed with its measured figures. The bench counts
       late and dropped first lines and fails one inside the conditions.
     - ``bench test=credits`` (V3), ``bench test=first_lines`` (not a
       sign-off run; its figures are in the release record)
   * - W7
     - With W1 fixed, eight predicted calls that fetch never reads fill the
       queue, all pending. No later recording can enter, so no beat can
       skip past them, and every new recording is dropped until a flush:
       four calls that fetch then follows record nothing.
     - serious
     - A recording that moves in while all 8 entries are held takes the
       entry of the oldest pending recording, which is dropped without a
       write-back (interface, section Footprint recorder).
     - ``bench test=recorder`` (``recorder_unread_full``: N0 to N3 each
       write back 0x00F and prefetch it)
   * - W8
     - With W7 fixed, fetch reads every line and the access stream lags the
       predictions by 36 to 60 cycles on a chain of 40 calls, each
       predicted from the one before, so 8 to 12 recordings are
       outstanding. Every move-in drops the pending head, which is the
       recording that the stream reaches next, and from a lag of 48 cycles
       none of the 23 calls in the middle of the chain records its
       footprint.
     - serious
     - The full queue keeps its held recordings and drops the new one,
       except that recordings held when a restart lookup merged (which
       fetch may never read) make room for later ones, the youngest first
       (interface, section Footprint recorder). The unread cases of W7
       still hold with 8 and with 16 unread calls.
     - ``bench test=recorder`` (``recorder_lag``: lags of 20 to 60 cycles,
       and a lag of 20 after 8 or 16 unread calls; ``recorder_unread_full``
       with 8 and 16 unread calls)
