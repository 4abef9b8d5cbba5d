Sign-off margins: power vias, SRAM clock lead, setup, hold and scan enable
==========================================================================

These runs take the routed layout from the state of the last routing record
to one that passes sign-off's timing, layout and deck groups with margin.
The RTL moved from 1065b52 to cdb844e during the work, so only rows on the
same RTL compare directly. The runs of the previous flow on cdb844e and of
the port clock experiment were made in a separate checkout, whose synthesis
gave 39,882 cells where the main build's gave 40,248.

Power grid vias and DRC
-----------------------

The first deck run failed one rule that stock blocks do not break::

    fail rule/M6.W.2: 126 of 'Max. vertical width of M6 : 640nm' at (59.40, 115.56) in owasco_btb, ...

The via stacks from the M5 straps up to the 1.6 um M8 straps left an M6 pad
as wide as the M8 strap. Four rows of cuts at 0.114 um kept the pad under
0.64 um, and the deck then passed on the default draw of 52 of the 260
windows and on a second draw (``--seed 2``). With a quarter of the cuts the
static drop rose from 1.88% to 2.94% on VSS, over the specification's 2.5%::

    fail drop/VDD: 2.5071 % (at most 2.5), 17.5 mV at u_cbtb_slot0/u_macro (41.624, 116.64)
    fail drop/VSS: 2.9431 % (at most 2.5), 20.6 mV at u_return_buffer/u_macro (6.34, 22.944)

The stacks now take seven rows at 0.08 um, close to the least pitch that V6
and V7 allow, which spans 0.53 um of M6. The deck passed again, and the drop fell to
2.07% on VDD and 2.42% on VSS.

SRAM clock lead
---------------

The plan wants each SRAM clock pin 20 to 40 ps ahead of the registers that
drive its inputs, at both corners. The layout of 1065b52 read 34.7 to
43.0 ps at the slow corner (way 1 footprint over the limit), and the old flow
on cdb844e 27.9 to 41.4 ps slow and 19.5 to 30.3 ps fast. There were three
causes:

- One buffer size for all eleven macro buffers left a spread of 9 to 13 ps
  between the macros, about as wide as the window.
- The leads moved by 0 to 6 ps from the placement wires that the tree step
  sees to the extracted routes, by a different amount with each tree. A
  fixed correction of 4.5 ps was tried and missed on the next tree.
  Sizing on global routes was worse: their leads lay 8 to 17 ps under the
  extracted ones.
- The C-BTB slots were fed over 85 um of wire from a trunk among the U-BTB
  columns. Wire delay does not scale with the corner, so their leads read
  35 ps slow but only 19 ps fast. A larger buffer at the slot made it worse
  (13 ps fast with ``BUFx24``) because of its load on that wire.

The tree step now builds three trunks, one for the C-BTB pair under the north
edge and one for the U-BTB columns on each side of the clock spine, and sizes
each macro buffer on its own (``flow/sram_leads.tcl``). With two trunks
(north and south) the footprint macros of ways 2 and 3 read 18 ps at the fast
corner on the next tree. The route step sizes the trunks and buffers
again on the extracted layout, where its figures matched the final ones
within 0.5 ps, and routes the changed nets again.

Setup
-----

With 20 ps of setup margin in the repair on global routes, the refill path
(fill register to C-BTB slot word) ended at 49.3 ps. A margin of 50 ps, the
same as after the tree, gave 76.1 ps for 225 more cells. Hold repair now
keeps the setup margin too. Without it a delay cell went onto the shared end
of a short and a long refill path and took 17 ps of setup at the tree step.

Hold
----

Sign-off read 10.7 ps of hold at the fast corner on the layout of 1065b52,
on a scan hop, with the port inputs at 16.4 ps. We tried clocking the
registers behind the back-end, fill and access port gates 15 to 19 ps ahead
of the mean, by taking each gate's clock from above the buffer that fed it
alone. That saved about 200 delay cells, but the routed layout ended at
7.6 ps, worse than without it, so the change was dropped.

The losses came from the wire estimates. On the worst path the long wire
from a back-end input buffer to its register was estimated at 24.3 ps and
extracted at 9.1 ps::

    24.3  203.2 v u_backend/packet_data[13]$_DFF_P_/D   (placement wires)
     9.1  179.9 v u_backend/packet_data[13]$_DFF_P_/D   (extracted)

Hold padding based on the estimate fell short after routing. The route step
now extracts the layout after detailed routing, repairs hold to 10 ps on the
extracted wires (only ends that miss it), and routes the changed nets again.
The repairs before routing then aim at 10 ps too, where 15 ps had bought
about 1,200 delay cells against the estimate's errors. Against the 15 ps row of
the table, that cost 2.2 ps of sign-off hold. Sign-off reads the worst hold up to 0.8 ps
under the flow's figure: on the last layout 9.4 ps on a back-end input and
9.8 ps on a scan hop, against 10.2 ps in the flow.

Scan enable and shift mode
--------------------------

The functional constraints hold ``scan_en`` at 0, so no repair after
placement saw the scan enable tree. Sign-off's electrical check failed on
the first layout with the new SRAM clocks::

    fail slew/func/SS: 50 pins over; worst rebuffer86/A 0.397 ns (at most 0.32),
        u_read_select/merge_ubtb_word[1]$_DFF_P_/SE 0.3964 ns (at most 0.32)

Placement, the tree and routing now read ``build/flow/flow.sdc``, which make
writes from ``constraints/func.sdc`` without that case analysis. The target
fails if the line is missing. Sign-off's worst slew at the slow corner is
now 247 ps, on a logic net.

Shift-mode hold at the fast corner needed no separate repair. The hold
checks on the scan inputs of the flops are timed in the functional mode
too, and sign-off's shift and functional modes report the same worst hold
path and figure at every corner.

Results
-------

Flow figures are the route step's, on its own extraction. Leads are slow
corner, then fast corner.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
     - SRAM lead (ps)
     - Setup SS, sign-off (ps)
     - Hold FF, sign-off (ps)
     - Cells
   * - Previous flow
     - 1065b52
     - 37.8
     - 11.1
     - 34.7..43.0, 22.3..30.5
     - 55.9
     - 10.7
     - 45,888
   * - Previous flow
     - cdb844e
     - 86.1
     - 12.3
     - 27.9..41.4, 19.5..30.3
     - not run
     - not run
     - 48,462
   * - Buffers sized at the tree, 50 ps route margin
     - cdb844e
     - 76.1
     - 10.1
     - 30.6..37.6, 22.2..28.5
     - 107.1 (electrical failed)
     - 13.2
     - 48,311
   * - Scan enable free, two trunks, sizing on extracted wires
     - cdb844e
     - 97.2
     - 12.3
     - 28.5..38.4, 22.9..26.6
     - 111.2
     - 11.7
     - 48,672
   * - 10 ps hold margin throughout
     - cdb844e
     - 96.6
     - 10.1
     - 28.7..39.1, 22.9..27.0
     - 108.9 (IR drop failed)
     - 9.5
     - 47,457
   * - Seven-row power vias, three SRAM trunks
     - cdb844e
     - 95.0
     - 10.2
     - 27.4..36.1, 20.5..26.5
     - 116.2
     - 9.4
     - 47,260

The last layout passed all eight timing checks and the layout and deck
groups (placement, grid, macros, routing, power at 59.3 mW, static drop,
DRC, LVS), and the final netlist proves equal to the RTL (``make
equiv-final``). Its clock skew is 34.8 ps and its port skew 19.5 ps against
the 62.5 ps allowed.

Not checked
-----------

- The SRAM arcs come from the kit's typical-only fakeram views with 10%
  derates, so every lead and every slack at a macro pin is an estimate.
- The deck ran on draws of 52 windows, not on the whole die. The seed-2 draw
  was made only on the four-row vias.
- The static drop on VSS is 2.42% against 2.5%, at the return buffer in the
  south-west corner. That macro is 8.4 um wide and meets only one or two M5
  straps of each net, so denser straps over the narrow macros are the next
  step if a change adds current there.
- The SRAM lead at the fast corner is 20.5 ps on the way 2 entry macro, half
  a picosecond inside the window.
- Global routing may now leave up to four tracks of overflow
  (``ROUTE_OVERFLOW_MAX``). A one-track overflow at the north-east corner of
  the way 2 footprint macro came and went from one tree to the next and
  routed clean. The route step fails if detailed routing leaves any
  violation.
