RTL freeze
==========

The RTL is frozen at commit cdb844e. Later RTL changes need a reason from a
report, a review or a failing test, and the two late changes go in as ECOs
on the routed base.

The last changes before the freeze came from the testbench and from the
review of the amended plan (Design review, tables T and V): the shadow ends
at a restart (T1), the recorder arms a recording on its own branch line
(T2, V1, V9), three merges after a flush stay off path (V2), and the credit
count follows outstanding requests (V5).

Synthesis of the frozen RTL (slow corner, ``make synth``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 40,248
   * - Registers
     - 7,164
   * - Standard-cell area (cell LEF)
     - 5,641.7 um2
   * - Macro area (11 SRAMs)
     - 5,286.9 um2
   * - SLVT share
     - 5.3%

The outline follows from 46% utilization at 3:2 with the long side north.
Core area (5,641.7 + 5,286.9) / 0.46 = 23,758 um2 gives a die of 129.45 um
high inside a 2.16 um margin, and the height is rounded up to the 2.16 um
grid on which the 0.27 um rows and the macros' 0.048 um M4 pins line up.

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Die
     - 194.40 x 129.60 um (3:2)
   * - Core
     - 190.08 x 125.28 um
   * - Utilization at the floorplan
     - 45.9%

``DIE_HEIGHT`` in ``flow/settings.mk`` holds the outline from here on, so
later netlists change the utilization and not the die.

Recorder mend
-------------

After release 1.6 the recorder's rules were mended (commit 5194c31): a beat
that shows the branch line of any later recording skips to it, the beat
that closes a head by its window does the same, and an open head also
closes at the base of a later recording whose branch line came just before.
The change adds one seen bit per queue entry and touches no other module
and no port. Synthesis of the new RTL with release 1.7's constraints gives
the figures below, and the outline stays as frozen (45.7% at the
floorplan).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - cdb844e
     - 9be7845
   * - Cells
     - 40,248
     - 40,168
   * - Registers
     - 7,164
     - 7,172

Full-queue mend
---------------

After release 1.7 the recorder's queue was mended (commit 4422b7e). A
recording that moves in while all 8 entries are held takes the entry of the
oldest pending recording, which is dropped without a write-back, and the
merge no longer drops a recording on a full count. The change touches the
recorder alone, adds no register and removes the held-count adder.
Synthesis with release 1.7's constraints gives the figures below, and the
outline stays as frozen (46.0% at the floorplan).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - 9be7845
     - 4422b7e
   * - Cells
     - 40,168
     - 40,554
   * - Registers
     - 7,172
     - 7,172

The cell count moves by more than the recorder's logic, because synthesis
maps the whole block anew. The synthesized names of every other module
moved with it, so the late changes' patches were written again
(``eco/README.rst``).

Lagging-stream mend
-------------------

The full-queue mend dropped the oldest pending recording, which is the one
that a lagging access stream reaches next. With fetch reading every line and
the stream 36 to 60 cycles behind, 8 to 12 recordings are outstanding, and
from a lag of 48 cycles no call in the middle of a 40-call chain recorded
its footprint (Design review, W8). After release 1.8 the rule was changed
again (commit 7ac8669). A full queue now keeps its held recordings and drops
the new one, except that a recording held when an on-path restart lookup
merged may be one that fetch never reads, and the youngest such pending
recording makes room. The change adds a restart input to the recorder, one
flop for it and one redirected bit per queue entry. Synthesis with release
1.8's constraints gives the figures below, and the outline stays as frozen
(45.8% at the floorplan). Flops are counted as instances of the kit's flop
cells.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - 4422b7e
     - 7ac8669
   * - Cells
     - 40,554
     - 40,190
   * - Flops
     - 7,161
     - 7,170

The testbench's new ``recorder_lag`` test runs the chain at each lag and
counts the calls C8 to C30 whose footprint reads back as 0x001. Against the
release 1.8 recorder with the release 1.8 reference model the counts are
the first column. The new model disagrees with the release 1.8 recorder at
the read-back from a lag of 36 cycles on, so the test fails there.

.. list-table::
   :header-rows: 1

   * - Lag (cycles)
     - 4422b7e, of 23
     - 7ac8669, of 23
   * - 0 and 20
     - 23
     - 23
   * - 36
     - 8
     - 20
   * - 42
     - 6
     - 17
   * - 48
     - 0
     - 15
   * - 54
     - 0
     - 14
   * - 60
     - 0
     - 13

As before, synthesis renamed the cells of every other module, and the late
changes' patches were written again (``eco/README.rst``).

