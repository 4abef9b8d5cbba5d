Release 1.7
===========

Release 1.7 lays out the recorder's mended rules (Owasco-BTB interface,
section Footprint recorder) in all five designs. The RTL change is the
recorder alone (5194c31), so the base and the grade are synthesized again,
the base is laid out again with its 57 spare groups, the ECO revision and
the metal-only revision take late-change patches written again for the new
netlist, and the grade and the compact derivative are laid out again. The
constraints now grow the fakeram views' setup and hold checks by 10%, as
their delays, and time ``scan_en`` in the functional mode as a south input
(b69891f).

Release run
-----------

A clean clone at a44e6ab, in a folder beside the locked limits, ran
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` once, uninterrupted, in
135.9 minutes, through the hand-off of all five designs::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS owasco_btb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 passed, 0 failed (base); 9 and 0 (ECO); 12 and 0 (metal); 9 and 0 (grade); 8 and 0 (compact)
    equiv-eco: PASS          (ECO revision, each change alone in eco-each, metal-only revision, write slot alone as metal-only)
    eco    PASS  frozen   10 of 10 items passed
    metal  PASS  frozen   9 of 9 items passed
    metal  PASS  goals    4 of 4 items passed (metal_cells_changed 0)
    PASS check-base-digest 17 layers below M1, 384584 components
    PASS check-layers 17 of 17 layers below M1 identical, 12 metal layers changed (M2 ... M7, V1 ... V6)
    PASS check-nets 47635 nets compared, 0 unlisted differ, 46 of 71 listed changed, 25 new, 2 special nets
    handoff-base: build/handoff/base, 16 files, 251M
    handoff-eco: build/handoff/eco, 26 files, 251M
    handoff-metal: build/handoff/metal, 37 files, 253M
    handoff-900mhz: build/handoff/900mhz, 16 files, 246M
    handoff-compact: build/handoff/compact, 16 files, 233M

The base digest committed at 191d96d was verified three times, by the
metal stages before they edited anything and by ``make checks-metal``, so
the clean clone rebuilt the base whose layers the digest records. The
figures are in ``signoff.csv`` and the README's targets table. Sign-off's
worst paths:

.. list-table::
   :header-rows: 1

   * - Design
     - Setup at SS
     - Hold
   * - base
     - +70.8 ps, ``u_refill/fill_predecode[23]`` to ``refill_slot1_word[41]``
     - +5.5 ps at FF, ``u_return_stack/return_addr[301]`` to a scan input
   * - ECO revision
     - +70.9 ps, the same path
     - +5.5 ps, the same path
   * - metal-only revision
     - +70.4 ps, ``u_recorder/head_select_q[1]`` through the write slot's
       spares to ``fetch_req_ready``
     - +5.5 ps, the same path as the base
   * - 900 MHz grade
     - +69.5 ps, the refill's predecode sum
     - +4.2 ps at FF, ``refill_slot0_word[39]`` to the C-BTB macro
   * - compact derivative
     - +79.5 ps, the refill's predecode sum
     - +3.3 ps at FF, ``l1i_fill_addr[37]`` to ``fill_addr[37]``

``scan_en`` is timed in the functional mode in every design: in the base
its worst hold is +21.1 ps at SS (to a spare flop's scan enable) and its
worst setup at TT +225.7 ps (to an SRAM enable). The fakeram inputs are
judged against 55 ps of library setup and hold.

Recorder mend
-------------

The testbench's six new recorder cases each fail on the old recorder by
their own count of write-backs and by the footprint read back through the
prefetch port, and pass on the new one (``eco/BENCH.rst`` lists the runs of
the late changes, whose bench patches apply to the new bench). The old
bench's twelve runs also passed on the new RTL with the old model before
the model changed, so its random traffic never reached a skip. Sign-off's
function checks on the base: lines 99.33%, branches 97.97%, mutants 29 of 30
and 20 of 20 in control logic. The one survivor is the ``later_base == 0``
term of ``incoming_first_base`` (``rtl/owasco_recorder.sv``), which can only
matter when the incoming recording is the second while a later stored
entry exists, and the queue's head and second selects never allow that. No
test reaches it, and it is listed here as a weakness of the bench.

Synthesis of the new RTL gives 40,168 cells and 7,172 registers (cdb844e:
40,248 and 7,164). The base's flow figures before and after, at the route
stage with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 base (0703dc5a)
     - Release 1.7 base
   * - setup at SS, route stage
     - +113.3 ps at sign-off
     - +51.6 ps (sign-off +70.8 ps)
   * - hold at FF, route stage
     - +5.9 ps at sign-off
     - +8.1 ps (sign-off +5.5 ps)
   * - placed cells
     - 46,251
     - 47,062
   * - hold cells (``make hold-cells``)
     - 681
     - 789

The setup path is the refill's predecode sum into ``refill_slot1_word``, as
in earlier releases, and ``scan_en``'s own paths keep 21.1 ps of hold at SS
and 225.7 ps of setup at TT (to the SRAM enables).

Hold cells by class on the two bases, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6
     - Release 1.7
   * - port inputs
     - 522
     - 513
   * - SRAM inputs
     - 9
     - 92
   * - register to register
     - 58
     - 120
   * - scan shift
     - 92
     - 64

Most of the rise is at the SRAM inputs. Their library hold is now 55 ps
with the 10% check guard, where it was 50, and the macros' clock lead over
the registers that drive them came out smaller on the new tree (8.3 to
23.5 ps at FF, against 14.0 to 26.0 ps in release 1.6), so four macros
that needed no padding before now take 9 to 14 cells each. Register to
register rose on the new placement, and its cause was not traced. The
README's bar of half of release 1.4's hold cells (650 in the base) is
missed, as it was in release 1.6 (681).

Late-change patches
-------------------

The release 1.6 patches name cells of the release 1.4 netlist, so they no
longer apply; they stay in ``eco/release_1_6`` outside the build and run at
bf3a469. Both were written again for the new netlist (``eco/README.rst``):

* The write slot adds an AO31 for the queue count below five and an OA21
  for the ready register's next state, and removes no base cell. Its
  metal-only form takes five spares.
* The stale expansions add 8 registers and 20 gates, with the queue check
  kept out of the oldest-first pick, as the RTL keeps it. Its metal-only
  form takes 8 spare flops and 20 spare gates.

A first build of the stale expansions alone added 590 hold buffers and
moved 264 cells (1.72% changed, over the 1% limit). The late-change stage
read the constraints before the extracted wires, so the port delays' reference
register was picked on unextracted wires, 174.7 ps against a mean of
225.8 ps at SS, and every port input, ``scan_en`` among them, was about
20 ps short at hold. The frozen base alone read -11.7 ps of hold that way,
against +7.9 ps with the constraints read after the wires. The stage now
reads them again after each extraction (d762fc7), and the same build added
31 cells (3 of them hold buffers) and moved none.

The spare anchor of the write slot's count cone named ``_44806_``, which
in the new netlist is an unrelated cell; it now names ``_45275_``, the
count below six, and the base was laid out again with it (191d96d).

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
     - 10 (2 of the patch, 8 hold buffers)
     - 10
     - 17
     - 0
     - 51.6 / 8.1
   * - stale expansions alone
     - 37 (28 and 9)
     - 10
     - 17
     - 0
     - 51.6 / 8.1
   * - ECO revision, both
     - 38 (30 and 8)
     - 10
     - 17
     - 0
     - 51.6 / 8.1
   * - metal-only revision, both
     - 0 (33 spares from 12 groups)
     - 0
     - 0
     - 0
     - 51.6 / 7.0
   * - write slot alone, metal-only
     - 0 (5 spares)
     - 0
     - 0
     - 0
     - 49.4 / 7.0

The 17 resized cells are the same port input buffers in every build
(BUFx2 to BUFx4), enlarged by the stage's setup repair with its 50 ps
margin on base paths that the change does not touch, and legalization
moves 10 of them. They and the 8 new flops are the ECO configuration's
except list (``scripts/eco_except.py``). The metal-only revision draws 71
nets again (46 changed, 25 new) with every other net held, and only M2 to
M7 and V1 to V6 differ from the base.

Layouts
-------

GDS and DEF sha256 of the release run, each the same as the working tree's
build of the same commit, on which the hold-cell, unit-gate and DRC draws
ran:

.. list-table::
   :header-rows: 1

   * - Design
     - GDS
     - DEF
   * - base
     - fc678dc2
     - 6d8fe58f
   * - ECO revision
     - 79955ab3
     - 847771d7
   * - metal-only revision
     - bb5e3aec
     - 4dc254b0
   * - 900 MHz grade
     - e3923590
     - 2e930a25
   * - compact derivative
     - 2530b8f8
     - 96421243

DRC
---

Every release draw passed with 0 violations. After the release run the
metal-only revision's 38 listed draws ran on its layout (``make
drc-coverage-metal``) and all passed with 0 violations, leaving 1.90% of
its signal wire never drawn, and all 35 windows that its touched nets and
used spares cross were drawn by them (``make drc-touched-metal``; record in
``drc_coverage.rst``, section Release 1.7). The other designs' listed draws
were not run on these layouts.
