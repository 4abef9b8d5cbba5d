Release 1.9
===========

Release 1.9 lays out the recorder's lagging-stream mend (Owasco-BTB
interface, section Footprint recorder) in all five designs. A full queue
now keeps its held recordings and drops the new one, except that a
recording held when an on-path restart lookup merged makes room, the
youngest pending one first. Under release 1.8's rule every move-in into a
full queue dropped the pending head, so with the access stream lagging by
more than 8 recordings nothing was recorded. The RTL change is the recorder
and its restart input (7ac8669, ``runs/rtl_freeze.rst``, section
Lagging-stream mend), so the base and the grade are synthesized again, the
base is laid out again with its 57 spare groups, the ECO revision and the
metal-only revision take late-change patches written again for the new
netlist, and the grade and the compact derivative are laid out again. The
constraints are release 1.8's.

Release run
-----------

A clean clone at 9b31677, in a folder beside the locked limits, ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` once, uninterrupted, in
117 minutes, through the hand-off of all five designs::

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
    PASS check-base-digest 17 layers below M1, 387583 components
    PASS check-layers 17 of 17 layers below M1 identical, 12 metal layers changed (M2 ... M7, V1 ... V6)
    PASS check-nets 46759 nets compared, 0 unlisted differ, 49 of 75 listed changed, 26 new, 2 special nets
    handoff-base: build/handoff/base, 16 files, 245M
    handoff-eco: build/handoff/eco, 26 files, 245M
    handoff-metal: build/handoff/metal, 37 files, 247M
    handoff-900mhz: build/handoff/900mhz, 16 files, 253M
    handoff-compact: build/handoff/compact, 16 files, 237M

The base digest committed at 0eeb5e9 was verified three times, by the
metal stages before they edited anything and by ``make checks-metal``. The
figures are in ``signoff.csv`` and the README's targets table. Sign-off's
worst paths:

.. list-table::
   :header-rows: 1

   * - Design
     - Setup at SS
     - Hold at FF
   * - base
     - +85.3 ps, ``u_refill/fill_predecode[24]`` to
       ``refill_slot1_word[43]``
     - +3.8 ps, ``l1i_fill_predecode[47]`` to ``fill_predecode[47]``
   * - ECO revision
     - +76.5 ps, ``u_expander/epoch_q[0]`` to ``queue_base_q[1][1]``
     - +5.7 ps, ``l1i_access_addr[42]`` to ``access_line_q[42]``
   * - metal-only revision
     - +68.9 ps, ``u_recorder/head_select_q[1]`` to ``u_backend/be_ready``
     - +4.2 ps, the same path as the base
   * - 900 MHz grade
     - +78.0 ps, ``u_region_filter/taken_q[1]`` to
       ``u_expander/queue_base_q[0][25]``
     - +5.0 ps, ``l1i_pf0_addr[8]`` to the scan input of
       ``mask_vector_q[7]``
   * - compact derivative
     - +76.3 ps, ``u_refill/fill_predecode[24]`` to
       ``refill_slot1_word[32]``
     - +5.7 ps, ``refill_slot0_word[4]`` to the C-BTB macro

``scan_en`` stays timed in the functional mode in every design, and its
own worst paths were not read out for this release. CI on a clean clone at
de37972 (the RTL, bench and patches of the release run) gave 14 passed, 0
failed in 1,000 s.

Recorder mend
-------------

The testbench's recorder run has two new directed tests, and two tests
changed with the rule.

* ``recorder_lag`` runs a chain of 40 calls, each in a U-BTB set of its own
  and each predicted from the line after the target before it, against an
  access stream that shows every looked-up line once, 0, 20, 36, 42, 48, 54
  or 60 cycles late, and then at a lag of 20 cycles behind 8 and behind 16
  predicted calls that fetch never reads. Every call is read back through
  its expansion. With lags of 0 and 20 every call records, and with the
  longer lags 20, 17, 15, 14 and 13 of the 23 middle calls record, where at
  least 8 must. On the release 1.8 recorder the model disagrees at the
  read-back from a lag of 36 on, and with the release 1.8 model the counts
  are 8, 6, 0, 0 and 0.
* ``recorder_unread_full`` also runs with sixteen unread calls. Chain calls
  after the eighth find no redirected recording and are dropped, N0's
  restart lookup redirects the chain, and each of N0 to N3 still writes
  back and prefetches 0x00F.
* ``recorder_kinds``: the fifth recording's restart lookup redirects all
  eight held recordings, so it takes the place of the youngest, the fourth
  return, whose footprint is now asserted not to be written. The first
  pair now writes both footprints.
* ``recorder_full`` never filled its queue: its beat skips the head in the
  ninth recording's merge cycle, so only seven are held when the ninth
  moves in. The comment and message say so, and the eighth call is read
  back as well.

CI at 0eeb5e9 left a control mutant alive that release 1.8's bench caught:
the write of the eighth queue entry's kind forced on in every cycle. Its
recording used to be the fourth return of ``recorder_kinds``, which now
makes room. ``recorder_kinds_full`` (de37972) holds the same eight
recordings with a return youngest, has them all read in order, and reads
every footprint back. It fails on that mutant at the read-back of the
fourth call, and the mutants then stood at 29 of 30 and 20 of 20.

Sign-off's function checks on the base: lines 100%, branches 99.15%,
mutants 29 of 30 and 20 of 20 in control logic. The one survivor is still
the ``later_base == 0`` term of ``incoming_first_base``.

Synthesis of the new RTL gives 40,190 cells and 7,170 flops (4422b7e:
40,554 and 7,161). The base's figures before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 base
     - Release 1.9 base
   * - setup at SS, route stage
     - +32.6 ps (sign-off +53.9 ps)
     - +69.9 ps (sign-off +85.3 ps)
   * - hold at FF, route stage
     - +7.9 ps (sign-off +2.6 ps)
     - +8.1 ps (sign-off +3.8 ps)
   * - placed cells
     - 46,658
     - 46,194
   * - hold cells (``make hold-cells``)
     - 628
     - 757

Hold cells by class on the two bases, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.8
     - Release 1.9
   * - port inputs
     - 465
     - 542
   * - SRAM inputs (C-BTB write data)
     - 2
     - 105
   * - register to register
     - 106
     - 54
   * - scan shift
     - 55
     - 56

The new base misses the README's bar of half of release 1.4's hold cells
(650). Most of the rise is on the C-BTB macros' write data. The SRAM clock
lead is set against the mean arrival of the registers that drive each
macro (24.5 ps for ``u_cbtb_slot0`` at FF), but the refill's word
registers that drive the write data sit on a leaf that arrives about 10 ps
ahead of that mean, so the lead over them is only 6 ps against the
macro's 55 ps of hold. A path without its hold cell, at FF::

    131.5 ^ u_refill/refill_slot0_word[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    181.2 ^ _42138_/Y (AND2x2_ASAP7_75t_L)
    196.5 ^ hold7293/Y (BUFx2_ASAP7_75t_L)
    125.4 ^ u_cbtb_slot0/u_macro/clk (fakeram7_128x64)
    183.8   data required time
     13.3   slack (MET)

The fill predecode inputs take 478 cells against 424. We did not change
the tree for this release, so the miss stands (README, Status).

Late-change patches
-------------------

The new synthesis renamed the cells of every module again. The release 1.8
patches stay in ``eco/release_1_8`` outside the build and run at dcc3b1f,
and both were written again (``eco/README.rst``):

* The write-back drop at five maps as before, onto the count cone's new
  names. The back end's ready now holds the room that the write slot needs
  as a net of its own (the count at the end of the cycle with the
  write-back below six, taken when a retire update is accepted), so the
  forced slot is a NAND2 of the fetch handshake and the ready register's
  OA21 on that net, 3 cells in all. The metal-only version takes 5 spares
  from 3 groups.
* The stale expansions add 8 registers and 21 gates. The pick's cone over
  the queue's valid and started bits holds 25 cells, its four selects were
  matched against the oldest-first rule with the net-function aid, and the
  valid bits leave it only through the four inverters that give the true
  valid, slot 3's inverted output and the empty term, which the patch
  gates.
* The spare anchor of the write slot's count cone is now the update
  queue's ``valid[0]`` register, so the spare groups no longer depend on a
  synthesized name.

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
     - 20 (3 of the patch, 17 hold buffers)
     - 8
     - 14
     - 0
     - 69.6 / 8.1
   * - stale expansions alone
     - 48 (29 and 19)
     - 8
     - 14
     - 0
     - 56.2 / 8.1
   * - ECO revision, both
     - 51 (32 and 19)
     - 8
     - 14
     - 0
     - 54.9 / 8.1
   * - metal-only revision, both
     - 0 (34 spares from 15 groups)
     - 0
     - 0
     - 0
     - 52.2 / 6.2
   * - write slot alone, metal-only
     - 0 (5 spares from 3 groups)
     - 0
     - 0
     - 0
     - 47.8 / 6.4

The new base reads +69.9 ps of setup and +8.1 ps of hold on the stage's
extraction, above its margins of 50 and 8 ps, so the stage no longer pads
the port inputs whatever the change as it did in release 1.8 (59 to 61
hold buffers). The ECO revision adds or moves 59 cells and holds 776 hold
cells, 19 more than the base. The change goal of the release run's
configuration still allowed 466 cells, 1% of release 1.8's base. It now
allows 461, 1% of this base's 46,194 placed cells, and sign-off's goal
check, run again on the same ECO build with the new goal, passed
(``eco_cells_changed=59``). The metal-only revision draws 75
nets again (49 changed, 26 new) with every other net held, and only M2 to
M7 and V1 to V6 differ from the base.

Layouts
-------

GDS and DEF sha256 of the release run. The working tree's builds of the
base, the ECO revision and the metal-only revision have the same sums, and
the hold-cell and unit-gate reports ran on the release clone's builds.

.. list-table::
   :header-rows: 1

   * - Design
     - GDS
     - DEF
   * - base
     - ab9db0f3
     - 1a9d8369
   * - ECO revision
     - 28e2d1de
     - baee6e00
   * - metal-only revision
     - 9a2f2683
     - 35ef73ec
   * - 900 MHz grade
     - 5c5d5ef4
     - cda0079f
   * - compact derivative
     - 94368b99
     - 1a2bdfd5

Hold cells (``make hold-cells``, fast corner) against the bar of half of
release 1.4's: base 757 (650, missed), ECO revision 776 (650, missed),
metal-only revision the base's 757, grade 785 (689, missed), compact
derivative 677 (681, met). The grade's SRAM inputs take 169 cells, 125 of
them on the C-BTB write data as in the base. The flow's routed spread of
the tree without the port registers at SS is 24.6 ps in the base, 24.2 ps
in the ECO revision, 22.2 ps in the metal-only revision, 12.1 ps in the
compact derivative and 25.4 ps in the grade, 0.4 ps over the tree's own
target of 25 ps (18.5 ps after the tree, before routing); sign-off's clock
and port-skew checks pass in every design.

DRC
---

Every design's release draw (52 windows, 44 in the compact derivative)
found 0 violations.
The metal-only revision's 38 listed draws all passed with 0 violations on
the release layout, and leave 2.30% of its signal wire never drawn, over
the 2% bar. Two of the 66 windows that the change touches are drawn by no
listed draw, and the deck's run on their clips was stopped by its time
limit before the script judged either window (``runs/drc_coverage.rst``,
section Release 1.9). The
other designs' listed draws were not run on these layouts.
