Clock tree: gate size, SRAM clocks and hold at the ports
========================================================

The first clock tree (``make cts`` on the placement of d8ab245) was built with
the eleven SRAM clock pins taken off the lookup clock, and each macro was then
hung on the net of the lookup branch whose arrival came nearest to the 30 ps
lead. Three things went wrong at once.

Gate size
---------

The RTL instantiates the kit's smallest RVT clock gate, and every gated branch
starts behind one. At the slow corner the lookup gate gave a 224 ps edge and
took 133 ps::

     2   14.56  224.33  132.89  268.20 ^ u_cg_lookup/u_icg/GCLK (ICGx1_ASAP7_75t_R)

We now swap all eight gates to ``ICGx4_ASAP7_75t_L`` before the tree is built
(``CLOCK_GATE_CELL``). The function is the same, so the equivalence proof is
unchanged. The tree's latency fell from 334 to 291 ps at the slow corner.

SRAM clocks
-----------

A fakeram clock pin loads 25 fF, as much as fifty flops. Hung straight on
branch nets, the macros came up to 143 ps after the registers that drive their
inputs, and the hold repair then padded their inputs. A trunk buffer with a
buffer beside each macro, still under the lookup gate, brought them to between
5 ps after and 27 ps before the launching registers. The lookup gate sits as
deep in the tree as the leaves of the free clock, so nothing below it can lead
those registers by 30 ps.

We first clocked the macros from a copy of the lookup gate on the same enable,
tapped higher in the tree. The leads came out right, but the equivalence proof
of the final netlist found no partner for the copied gate and ended
inconclusive::

    diagnosis: registers without partner (clock gates): candidate sram_clock_gate
    Verdict: INCONCLUSIVE (exit 2): no-proof

The lookup gate itself now moves up instead. Its clock is taken from a net
higher in the tree, its registers move behind a chain of the buffer kinds that
the gate skipped, and the SRAM trunk hangs on the gate output ahead of that
chain. The script times each tap with each trunk and macro buffer size, and
keeps the choice that puts most leads inside 20 to 40 ps at both corners while
moving the lookup registers least (``flow/sram_clocks.tcl``). The chosen tap
moves the lookup registers by 5.7 ps.

Hold at the port inputs
-----------------------

Input delays count from the mean clock arrival with no common path, so every
input pays the full 5% derate spread of the tree (about 20 ps at the fast
corner) plus the 10 ps hold uncertainty. Before repair, 593 port-capture
registers and 162 scan hops missed hold at the fast corner, the worst by
32 ps::

    u_refill/fill_predecode[373]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  226.00  194.26  -31.74 (VIOLATED)

Hold repair built these from chains of ``BUFx2``. We let it use the kit's delay
cells (``HB1xp67`` to ``HB4xp67``, ``HOLD_CELLS``), which the thin-cell pattern
in ``DONT_USE_CELLS`` otherwise bars.

Results
-------

Slow corner SS 0.63 V 100 C, fast corner FF 0.77 V 0 C, both after repair on
placement wires. Leads are the mean clock arrival of the registers that drive a
macro's inputs minus the macro's own arrival.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold cells added
     - Latency slow (ps)
     - SRAM lead slow (ps)
     - SRAM lead fast (ps)
     - Port skew slow / fast (ps)
     - Cells
   * - x1 gates, SRAMs on branch nets
     - 4,986
     - 334
     - -143 to 14
     - not measured
     - not measured
     - about 48,000
   * - x4 gates, SRAM trunk under the lookup gate
     - 1,640
     - 291
     - 4.5 to 27.3
     - -1.4 to 14.3
     - 22.3 / 14.8
     - 45,112
   * - x4 gates, SRAM trunk under a gate copy
     - 1,735
     - 288
     - 16.9 to 26.9
     - 27.3 to 37.4
     - 8.4 / 6.1
     - 45,430
   * - x4 gates, lookup gate moved up the tree
     - 2,772
     - 288
     - 29.2 to 37.5
     - 17.9 to 26.3
     - 5.0 / 5.5
     - 46,218

The first row is read from the repair log alone, because the report script
failed on that run.

After routing the last tree, the leads are 32.8 to 39.7 ps at the slow corner
and 21.2 to 28.2 ps at the fast corner, and the final netlist proves equal to
the RTL (``make equiv-final``). The last row has more hold cells because hold
repair now aims at 15 ps and uses only the two largest delay cells (see the
first-route record).

Open
----

- The SRAM arcs come from the kit's typical-only fakeram views with 10%
  derates, so every lead and hold figure at a macro pin is an estimate.
- The lead window is met with 0.3 ps to spare at the slow corner (way 1
  footprint, 39.7 ps). A later tree can move it out, and the choice is then
  the best of the candidates, not a pass.
