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

The layout of the sixth row (lookup gate moved up the tree) passed the same
eight checks in 15 minutes, with 123.3 ps of setup slack at SS and 4.4 ps of
hold at FF. Sign-off read a mean clock arrival of 276 ps, 18 ps of skew,
12.2 ps of port skew and a clock slew of 24.3 ps.

After the recorder change (1065b52) the new placement's worst path runs from
the fill register to a C-BTB refill word, with 35.5 ps at the slow corner on
the flow's own extraction. That layout has not been through sign-off timing.

Layout group
------------

``signoff run signoff/owasco_btb.toml --only layout`` on the fifth row's
layout passed placement, grid, macros and routing. Power and IR drop could not
run, because the testbench's workload failed on the final netlist at cycle 3::

    BENCH FAIL test workload cycle 3: output mismatch at cycle 3: scan_out expected 00 got ff

The RTL ties ``scan_out`` low, and in the netlist the stitched chains drive it.
With the testbench as it stood at the next run, the layout group passed every
check on the last row's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, macros, routing
     - pass (utilization 50.4%, 427,865 um of signal wire)
   * - antenna
     - not applicable, the kit has no antenna rules
   * - power
     - pass, 59.3 mW, of which 50.7 mW in the macros
   * - IR drop
     - pass, 1.88% (13.2 mV) against the specification's 2.5%

The macro power is the specification's figure for each macro, and the
supplies were fed at the M9 pins, so power and drop are estimates. The deck
group (DRC and LVS) has not been run.
