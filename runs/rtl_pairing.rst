Register pairing of the rtl check
=================================

The sign-off ``rtl`` check pairs the registers of the final netlist with
those of the RTL by name and compares their next states. On the base layout
it passed only with the update queue, recorder, expander, clock enables and
``be_ready`` listed under ``[[retimed]]``, although synthesis does not retime
and the equivalence proof of the same netlist passed. We ran the check on a
copy of the configuration without that entry, found the registers that start
the difference, and traced it to the names that synthesis gives the bits of
unpacked arrays.

Cause
-----

Three arrays hold words with a packed range that does not start at 0:
``entry_base_q`` and ``entry_branch_q`` of the recorder (8 words) and
``queue_base_q`` of the expander (4 words), all ``[45:6]``. Synthesis named
their bits by the declared range, so ``entry_base_q[0][6]`` was bit 6 of word
0. Sign-off reads the RTL with Yosys and slang, which count the bits of each
word from 0, so there ``entry_base_q[0][6]`` is bit 12 and bit 6 is
``entry_base_q[0][0]``. The pairing then matched every bit with the one six
places above it. The next-state cones show it:

.. list-table::
   :header-rows: 1

   * - Register
     - Loads from, final netlist
     - Loads from, RTL as sign-off reads it
   * - ``u_footprint.u_recorder.entry_base_q[0][6]``
     - ``incoming_base_q[6]``
     - ``incoming_base_q[12]``
   * - ``u_footprint.u_recorder.entry_base_q[0][0]``
     - (no such bit)
     - ``incoming_base_q[6]``

Bits 6 to 39 of the 20 words (680 registers) differ, and bits 40 to 45
(120 registers) have no partner. Every other failing register follows from
them. The recorder's head base drives its window compare and its write-back,
the write-back feeds the update queue, and the queue's room flags feed
``be_ready``. The write-back and the queue's non-empty flag also feed the
lookup and update clock enables. The expander's picked base drives
``l1i_pf0_addr`` and ``l1i_pf1_addr``. A fan-in search over ``points.txt``
and the final netlist found two groups that no other failing register feeds.
One is a loop of 845 registers that holds the recorder's two arrays, the
update queue, ``be_ready`` and the update enable. The other is one undecided
point of the expander (``queue_pending_q[1][10]``), which sits in the fan-in
of ``queue_base_q``, so the search could not tell that array's own fault
apart. Every other failing register lies behind these two groups, and the
undecided point is proved after the fix.

The other candidates were ruled out. Every one of the 7,153 flip-flops holds
its register inverted on the QN pin, in the units that paired as well as in
those that did not. The register record shows all 7,153 kept, none merged,
and the design has no arrays of structures. No construct is read differently
by the two front ends, because after the renaming every next state is proved
against the RTL as sign-off reads it. So there was no simulation and
synthesis mismatch, and the RTL is unchanged.

Fix
---

Synthesis now names register bits the way sign-off reads the RTL. Bits of
array words count from 0, and each word stays apart. Naming the bits from 0
alone joined the words of arrays that only constant indexes reach (four
recorder entries to one name, 16 region filter entries to one), which made
the pairing worse. So synthesis also takes the list of every register bit of
its own reference of the RTL. Register count and polarity are unchanged
(7,153 kept, QN, inverted), and the netlist has 40,237 cells against 40,248.
The equivalence reference takes the same names, because with the old names
the proof of the renamed netlist ended inconclusive with registers left
without partners. The settings are in the tool layer (Tools, Notes).

Results
-------

Before, on the base layout::

    FAIL  rtl          5 of 6 items passed, 241 s
            fail registers: 1474 of 7156 registers' next states differ from the RTL: u_footprint.u_expander.l1i_pf0_addr[12], ...
            note: 120 registers of the final netlist have no partner: u_footprint.u_expander.queue_base_q[0][40], ...

    differs registers u_footprint.u_recorder.entry_base_q[0][6]
    only in the final netlist: u_footprint.u_recorder.entry_base_q[0][40]

With the bits counted from 0 but the words joined::

    FAIL  rtl          5 of 6 items passed, 292 s
            fail registers: 1488 of 4636 registers' next states differ from the RTL: u_footprint.u_recorder.entry_base_q[1][0], ...
            note: 2522 registers of the RTL have no partner: u_footprint.u_region_filter.entry_tag_q[47][34], ...

After the fix, with ``points.txt`` empty::

    PASS  rtl          6 of 6 items passed, 170 s
            note: compared only with scan_en = 0

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Next state differs
     - Undecided
     - Netlist registers without partner
   * - Base layout
     - FAIL
     - 1,474 of 7,156
     - 26
     - 120
   * - Bits from 0, words joined
     - FAIL
     - 1,488 of 4,636
     - 2
     - 2,522
   * - Bits from 0, words apart
     - PASS
     - 0
     - 0
     - 0

The release run had one compare point resting on random cycles
(``u_update_queue.is_writeback[7]``). After the fix none does. The
``[[retimed]]`` entry is removed from the sign-off configuration.

The rebuilt layout passes the sign-off ``slack`` and ``electrical`` checks
with 102.7 ps of setup slack and 9.4 ps of hold slack (116.2 ps and 9.4 ps in
the release run). It has 47,469 cells after routing, no overflow and no
router violations, and the equivalence proof of the final netlist passes in
12 s.

Not checked
-----------

- No whole sign-off was run on the rebuilt layout, only ``rtl``, ``slack``
  and ``electrical``. The bench, gate-level simulation, crossings, IR drop
  and decks were not rerun, and the figures recorded for the release run are
  now older than the layout.
- The base freeze was taken before the renaming. Against it, the 120 moved
  array bits and the registers that now take the name of the output they
  drive (``compare_region_next``, ``compare_valid``, ``nonempty``) would no
  longer keep their names.
- The late-change synthesis uses the same script but was not run.
