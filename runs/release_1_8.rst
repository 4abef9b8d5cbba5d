Release 1.8
===========

Release 1.8 lays out the recorder's full-queue mend (Owasco-BTB interface,
section Footprint recorder) in all five designs. A recording that moves in
while all 8 queue entries are held now takes the entry of the oldest
pending recording, so recordings that fetch never reads can no longer keep
every new one out. The RTL change is the recorder alone (4422b7e), so the
base and the grade are synthesized again, the base is laid out again with
its 57 spare groups, the ECO revision and the metal-only revision take
late-change patches written again for the new netlist, and the grade and
the compact derivative are laid out again. The constraints are release
1.7's.

Release run
-----------

A clean clone at dcc3b1f, in a folder beside the locked limits, ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` once, uninterrupted, in
135.5 minutes, through the hand-off of all five designs::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 passed, 0 failed (base); 9 and 0 (ECO); 12 and 0 (metal); 9 and 0 (grade); 8 and 0 (compact)
    equiv-eco: PASS          (ECO revision, each change alone in eco-each, metal-only revision, write slot alone as metal-only)
    eco    PASS  frozen   10 of 10 items passed
    metal  PASS  frozen   9 of 9 items passed
    metal  PASS  goals    4 of 4 items passed (metal_cells_changed=0)
    PASS check-base-digest 17 layers below M1, 384139 components
    PASS check-layers 17 of 17 layers below M1 identical, 12 metal layers changed (M2 ... M7, V1 ... V6)
    PASS check-nets 47231 nets compared, 0 unlisted differ, 54 of 87 listed changed, 33 new, 2 special nets
    handoff-base: build/handoff/base, 16 files, 249M
    handoff-eco: build/handoff/eco, 26 files, 250M
    handoff-metal: build/handoff/metal, 37 files, 251M
    handoff-900mhz: build/handoff/900mhz, 16 files, 248M
    handoff-compact: build/handoff/compact, 16 files, 236M

The base digest committed at be512af was verified three times, by the
metal stages before they edited anything and by ``make checks-metal``, so
the clean clone rebuilt the base whose layers the digest records. The
figures are in ``signoff.csv`` and the README's targets table. Sign-off's
worst paths:

.. list-table::
   :header-rows: 1

   * - Design
     - Setup at SS
     - Hold at FF
   * - base
     - +53.9 ps, ``u_refill/fill_predecode[74]`` to
       ``refill_slot1_word[27]``
     - +2.6 ps, ``l1i_fill_predecode[148]`` to ``fill_predecode[148]``
   * - ECO revision
     - +63.5 ps, the same path
     - +5.2 ps, ``refill_slot1_word[12]`` to the C-BTB macro
   * - metal-only revision
     - +54.0 ps, the same path as the base
     - +2.7 ps, the same path as the base
   * - 900 MHz grade
     - +38.1 ps, ``u_refill/fill_predecode[174]`` to
       ``refill_slot1_word[41]``
     - +3.0 ps, ``l1i_fill_addr[40]`` to ``fill_addr[40]``
   * - compact derivative
     - +96.9 ps, ``u_recorder/incoming_valid_q`` to
       ``u_update_queue/payload[565]``
     - +6.3 ps, ``u_backend/packet_data[47]`` to
       ``u_update_queue/payload[317]``

``scan_en`` stays timed in the functional mode in every design, and its
own worst paths were not read out for this release.

A first release run at 898ae0c stopped here. Its base passed, and its ECO
revision failed sign-off's frozen check (8 of 10 items) because the ECO
configuration's except list still named release 1.7's moved port buffers::

    FAIL  frozen       8 of 10 items passed, 210 s
            fail placement: 52 changes: _42011_ (was 35.91 56.43 MX, is 35.802 56.43 MX), ... and 47 more
            fail listed: 9 frozen.except names that match no change: input4877, input4878, input4908, ...

``scripts/eco_except.py`` wrote the list again from the new build's record
(8 new flops and 53 moved base cells), the change goal took the new base's
placed cells (dcc3b1f), and sign-off's frozen check alone then passed on
the same ECO layout (10 of 10). The first run was stopped during the
metal-only revision's sign-off and does not count.

Recorder mend
-------------

The testbench's recorder run has a new directed test,
``recorder_unread_full``, with three cases:

* Eight chained calls K0 to K7 are looked up on path and never fetched,
  which fills the queue with pending recordings. Four calls N0 to N3 then
  follow, each with a restart lookup and its own six beats. Each of N0 to
  N3 must write back 0x00F and prefetch its base and those four lines. The
  first of them drops K0, and its branch line then skips past K1 to K7.
* A call A is armed, or open with base+1 and base+3 seen, and seven unread
  calls queue behind it. The next recording drops the second (K0), not the
  head. A must close with 0x035 and the newcomer record 0x08E.

On the old recorder with the new model the test stops at the first
mismatch (``l1i_pf1_valid`` in the read-back of the first case), and with
the old model as well its own checks fail: 0 write-backs queued, where 4
were expected. With seven chained calls in place of eight the old recorder
passes the first case, which shows that the case reaches exactly the full
queue. ``recorder_full`` now asserts that its ninth recording is kept.
``recorder_kinds`` fills the queue with four call and return pairs before
a fifth recording, which now drops the first call's pending recording; the
first return is then armed by its branch line and dropped at the next
line, so the test expects the first pair to write nothing and still checks
both kinds of the other three.

The model marks the oldest pending recording at the start of a cycle that
holds 9 and removes it after the beat rules and the copy event, unless
that event cancels the newest. The RTL matched it in every cycle of the
twelve sign-off runs, and the recorder run fills the queue in three of its
cases. No run has a copy event cancel the newest recording in that cycle,
or a beat arm or open the recording being dropped, and both are listed as
bench limits.

Sign-off's function checks on the base: lines 99.33%, branches 98.01%,
mutants 29 of 30 and 20 of 20 in control logic. The one survivor is still
the ``later_base == 0`` term of ``incoming_first_base``, which the queue's
head and second selects never let matter.

Synthesis of the new RTL gives 40,554 cells and 7,172 registers (9be7845:
40,168 and 7,172). The base's figures before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 base
     - Release 1.8 base
   * - setup at SS, route stage
     - +51.6 ps (sign-off +70.8 ps)
     - +32.6 ps (sign-off +53.9 ps)
   * - hold at FF, after final
     - +8.1 ps (sign-off +5.5 ps)
     - +7.9 ps (sign-off +2.6 ps)
   * - placed cells
     - 47,062
     - 46,658
   * - hold cells (``make hold-cells``)
     - 789
     - 628

Hold cells by class on the two bases, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.7
     - Release 1.8
   * - port inputs
     - 513
     - 465
   * - SRAM inputs
     - 92
     - 2
   * - register to register
     - 120
     - 106
   * - scan shift
     - 64
     - 55

The new base meets the README's bar of half of release 1.4's hold cells
(650). The SRAM inputs took 92 cells on the release 1.7 tree and take 2 on
this one, whose macro clock lead over the registers that drive them is
22.2 to 30.6 ps at FF (8.3 to 23.5 ps in release 1.7).

Late-change patches
-------------------

Synthesis maps the whole block anew after any change of the text, so the
release 1.7 patches named cells that the new netlist gives to other logic.
They stay in ``eco/release_1_7`` outside the build and run at a44e6ab, and
both were written again (``eco/README.rst``):

* The write-back drop at five maps as before, onto the count cone's new
  names. The six-or-more select, which the release 1.7 netlist held as one
  gate of the back end's ready, now exists only inside that ready's
  threshold, where synthesis put the accepted retire update into three
  majority gates. The patch builds the select from that cone's terms with
  the retire term tied on: two AO22 selects and an AO31, then a NAND2 of
  the fetch handshake and the ready register's OA21, 6 cells in all.
* The stale expansions add 8 registers and 21 gates. The pick's cone was
  found with the net-function aid over the queue's valid and started bits,
  its four selects matched against the oldest-first rule, and every load
  of a valid bit outside that cone is gated.
* The spare anchor of the write slot's count cone is ``_44898_`` (be512af).

The metal-only write slot's first mapping chained eight spares from five
groups, and one of them loaded the carry ``_44889_`` CON, which sits by the
update queue's count 60 um away from the rest of the cone, with an 81 um
wire. Setup at SS was -148.2 ps into ``fetch_req_ready``. Written as the
layout patch reduces, it still took the carry and ``_45093_`` directly and
left -25.2 ps on a base path through the carry into the update queue's
payload, which a metal-only change cannot buffer. The spare selects now
take the two terms' local complements (``_45095_`` and ``_45094_``) and one
more spare inverter, and the stage reads the base's own +32.6 ps.

Each build on the frozen base, as the release run made it (the stage's own
figures, flow extraction; sign-off's for the two revisions in the README):

.. list-table::
   :header-rows: 1

   * - Build
     - Added
     - Moved
     - Resized
     - Removed
     - Setup SS / hold FF (ps)
   * - write slot alone
     - 65 (6 of the patch, 59 hold buffers)
     - 47
     - 60
     - 0
     - 50.0 / 8.0
   * - stale expansions alone
     - 89 (29 and 60)
     - 46
     - 44
     - 0
     - 50.1 / 8.0
   * - ECO revision, both
     - 96 (35 and 61)
     - 53
     - 64
     - 0
     - 49.7 / 8.1
   * - metal-only revision, both
     - 0 (41 spares from 13 groups)
     - 0
     - 0
     - 0
     - 32.6 / 4.4
   * - write slot alone, metal-only
     - 0 (12 spares from 5 groups)
     - 0
     - 0
     - 0
     - 32.6 / 4.4

The late-change stage repairs to margins of 50 ps of setup and 8 ps of hold
on its own extraction. The new base reads +32.6 ps of setup and +4.4 ps of
hold there, below both, so the stage resizes base cells on paths that no
patch touches and pads about 60 port inputs (fetch request and fill
predecode) whatever the change. Legalization then moves the enlarged port
buffers and the cells beside the new hold buffers. Release 1.7's base read
+51.6 ps and about +8 ps, and its builds added 8 hold buffers and moved 10
cells. Every build stays under the 1% change goal (the ECO revision 149 of
466). The ECO revision holds 689 hold cells, over the bar of 650. The
metal-only revision draws 87 nets again (54 changed, 33 new) with every
other net held, and only M2 to M7 and V1 to V6 differ from the base.

Layouts
-------

GDS and DEF sha256 of the release run, each the same as the working tree's
build of the same content, on which the hold-cell, unit-gate and DRC draws
ran:

.. list-table::
   :header-rows: 1

   * - Design
     - GDS
     - DEF
   * - base
     - ad8c2baf
     - da93fc75
   * - ECO revision
     - 23a7ab34
     - e5e78156
   * - metal-only revision
     - 45edd24c
     - 16cca3b3
   * - 900 MHz grade
     - b4134584
     - 5085bdd2
   * - compact derivative
     - 98ea1ae2
     - f4aab211

Hold cells (``make hold-cells``, fast corner) against the bar of half of
release 1.4's: base 628 (650, met), ECO revision 689 (650, missed),
metal-only revision the base's 628, grade 680 (689, met), compact
derivative 791 (681, missed). The compact derivative's SRAM inputs take
134 of its cells, where the base's take 2.

DRC
---

Every release draw passed with 0 violations. After the release run the
metal-only revision's 38 listed draws ran on its layout (``make
drc-coverage-metal``, DEF 16cca3b3). All passed with 0 violations, but they
draw 214 of the 260 windows and leave 2.21% of its signal wire never drawn,
over the 2% bar (``drc_coverage.rst``, section Release 1.8). ``make
drc-touched-metal`` stopped without a verdict, because one drawn net
(``net5549``, the output of a repair buffer whose loads the change moved)
has no wire. The other designs' listed draws were not run on these layouts.
