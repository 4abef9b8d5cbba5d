First routes
============

The first routes start from the clock-tree database of the previous record
(``make route``). The stage stops when global routing ends with overflow,
since detailed routing would not close it.

Overflow over the macro columns
-------------------------------

With the platform's flat 0.25 capacity reduction on every layer, global
routing ended with 93 tracks of overflow on 84 gcell edges, nearly all on M4
and M6 over the way columns::

    M4              500247        165091           33.00%             1 /  0 / 28
    M6              452598        156675           34.62%             2 /  0 / 58
    [INFO GRT-9010] 84 gcell edges exceed the adjusted capacity by 93 tracks; all have free tracks.

The fakeram macros block M1 to M4, so over a column M6 is the only east-west
signal layer, and the reduction took a quarter of it. Every overfull edge still
had free tracks. We set the reduction by layer (``ROUTE_ADJUSTMENT``): 0.1 on
M5 to M7, which cross the macros, and 0.2 on M2 to M4. Global routing then
ended with no overflow, and detailed routing finished clean in about 10 s.

Overflow under the fill pins
----------------------------

After the SRAM clock change and a 15 ps hold margin, two gcell edges
overflowed again at (72, 93) and (76, 93) um, at the north mouth of channel A
below the C-BTB macros. About 1,100 hold cells stood in the 40 by 40 um window
above it, mostly ``HB1xp67`` chains on the 440 fill-bus inputs. Hold repair now
uses only ``HB3xp67`` and ``HB4xp67`` (``HOLD_CELLS``), which gives each input
one or two cells.

One to three M6 edges at that mouth still overflowed from one tree to the
next, each by one track. M5 to M7 hold no pin access and the M5 straps already
block their own tracks, so these layers now keep their full capacity and the
0.15 reduction stays on M2 to M4. Global routing then ends with no overflow,
and detailed routing still finishes with no violation.

Sign-off timing
---------------

``signoff run signoff/owasco_btb.toml --only timing`` on the layout of the
fourth row passed all eight timing checks (parasitics, electrical, slack,
corners, clocks, sdc, constrained, exceptions) in 16 minutes. Its worst hold
was a back-end input at the fast corner::

    Startpoint: be_data[40] (input port clocked by clk)
    Endpoint: u_backend/packet_data[40]$_DFF_P_
                                        0.0010   slack (MET)

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - 120.9
     - 14.6
   * - func, TT
     - 310.7
     - 7.5
   * - func, FF
     - 373.0
     - 1.0
   * - shift, SS
     - 6,597.5
     - 14.6
   * - shift, FF
     - 6,773.0
     - 1.0

The flow's own report after extraction read 2.4 ps of hold at the fast corner
for the same layout, close to sign-off's. We raised the hold margin from 10 to
15 ps so that the base keeps some hold slack for the late changes. The fifth
row's layout has not been through sign-off timing yet.

Not checked here: the layout and deck groups of sign-off.
