The 900 MHz speed grade
=======================

The grade is the frozen base RTL laid out anew for a 1,111 ps clock at the
slow corner, in the base's outline and with the base's pins, so that it can
take the base's place in the core. Its limits are the base's with the period,
the port budgets as the same shares of the period, and the macro power for
the drop scaled to the access rate (3.375 mW per 256x64 macro, 2.25 mW per
other macro). ``make grade-900mhz`` builds it in ``build/900mhz`` with the
base's scripts and the settings of ``flow/settings_900mhz.mk``.

The gap
-------

We first timed the released base at 1,111 ps. Sign-off's timing and drop
checks ran on the base's final layout under the grade's configuration
(``signoff run signoff/owasco_btb_900mhz.toml -D build=build/flow --only
power,ir,slack,clocks``)::

    fail setup/func/SS: -0.036333 ns (at least 0), u_refill/fill_predecode[49]$_DFF_P_/QN
         to u_refill/refill_slot0_word[19]$_DFFE_PP_/D; 51 of 14962 endpoints miss, by 0.5496 ns in all
    fail drop/VSS: 2.7187 % (at most 2.5), 19 mV at u_return_buffer/u_macro (6.34, 22.944)

Hold (+9.4 ps at the fast corner) does not depend on the period and stayed
met. VDD dropped by 2.33%, worst at C-BTB slot 0.

``make report-paths PATHS_PERIOD=1111`` gave the worst path to every endpoint
of the base's placed and routed layouts at 1,111 ps, and
``scripts/path_causes.py`` grouped them by cause. Slacks are the flow's own
timing (slow corner, extracted wires on the routed layout, ideal clocks on
the placed one), which reads the worst path 28 ps worse than sign-off on the
routed layout.

.. list-table::
   :header-rows: 1

   * - Cause
     - Placed, worst (ps)
     - Routed, worst (ps)
     - Routed, endpoints missing
   * - fill predecode sum (``u_refill``)
     - 36.4
     - -64.7
     - 36 of 528
   * - region filter compares into the expander queue
     - 40.6
     - -21.2
     - 102 of 2,995
   * - other register paths
     - 36.8
     - -10.7
     - 1 of 10,137
   * - read cycle (SRAM outputs)
     - 121.5
     - 213.0
     - 0
   * - SRAM address, enable and data inputs
     - 196.7
     - 208.1
     - 0
   * - clock-gate enables
     - 916.7
     - 684.4
     - 0
   * - input ports
     - 196.5
     - 159.3
     - 0
   * - output ports
     - 249.9
     - 219.9
     - 0

The base's layout was repaired against 1,250 ps, so every miss is in logic
that repair had no reason to speed up: the 16-slot predecode sum of the
C-BTB refill and the filter's compares into the expander queue. The read
cycle, the SRAM inputs, the clock-gate enables and the port paths keep
between 159 and 684 ps. The one other miss is a recorder select.

Plan
----

- Synthesis: the period of the constraints, so synthesis and every repair
  aim at 1,111 ps. No other setting of synthesis changes.
- SLVT: left to synthesis and repair on the critical cones, under the
  synthesis script's cap of 25%.
- Macros and cells: the base's macro plan and placement settings. The read
  cycle and the SRAM inputs keep over 200 ps at the base's placement, so no
  macro needs to move.
- Clock tree: the base's settings. The unit gates' enables keep 684 ps and
  the SRAM leads stay on the same branch.
- Pins: copied from the base's final layout (``flow/copy_pins.tcl``).
- Grid: the drop is over the limit, and it is set by the current of a
  macro, which runs through the thin M5 straps (0.12 um, 0.463 ohm a square)
  to the next M5 to M8 via stack and then along M8 (1.6 um) to the nearest
  M9 strap. At the return buffer VDD has an M9 strap overhead and drops by
  12.1 mV, VSS has its M9 strap 12 um away and drops by 19.0 mV. M8 can be
  no wider than 2 um. Halving the M8 pitch (10.8 um, VDD and VSS
  alternating) halves the M5 runs and doubles the M8 paths, and keeps the
  M9 straps, which are the supply pins, where they are.

Trials
------

Both trials ran the whole flow to GDS (about 2.5 minutes on 8 threads).
The timing is sign-off's (``--only power,ir,slack,clocks``), the cells,
overflow and router violations the flow's own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop VDD
     - Drop VSS
     - Cells
     - Overflow
     - Router violations
   * - base layout at 1,111 ps
     - -36.3
     - 9.4
     - 2.33%
     - 2.72%
     - 47,469
     - 0
     - 0
   * - 1: base settings at 1,111 ps
     - 89.0
     - 9.6
     - 2.33%
     - 2.71%
     - 47,503
     - 0
     - 0
   * - 2: and M8 at 10.8 um pitch
     - 82.9
     - 9.7
     - 1.19%
     - 1.63%
     - 47,807
     - 0
     - 0

Synthesis at 1,111 ps gave 40,412 cells with 11.9% SLVT, against 40,237 and
4.7% at 1,250 ps. The flow's routed setup slack was 73.2 ps in trial 1 and
68.1 ps in trial 2. The denser M8 cost 304 more cells after repair and
6.1 ps of sign-off setup slack, and it lowered the worst drop on VSS from
19.0 to 11.4 mV. We did not trace which repairs the added via stacks, which
take M6 and M7 tracks at every crossing, called for.
Trial 2 is the grade's setting. Its GDS equals the one that
``make grade-900mhz`` builds from ``flow/settings_900mhz.mk``.

Worst paths after
-----------------

The same report on the grade's routed layout (``make report-paths
GRADE=900mhz``), against the base's routed layout at the same period. Every
cause now meets the clock in the flow's own timing, and the two that missed
gained about 100 ps each.

.. list-table::
   :header-rows: 1

   * - Cause
     - Base at 1,111 ps, worst (ps)
     - Grade, worst (ps)
   * - fill predecode sum
     - -64.7
     - 68.1
   * - region filter compares
     - -21.2
     - 80.6
   * - other register paths
     - -10.7
     - 82.0
   * - read cycle (SRAM outputs)
     - 213.0
     - 232.2
   * - SRAM inputs
     - 208.1
     - 233.7
   * - clock-gate enables
     - 684.4
     - 644.7
   * - input ports
     - 159.3
     - 152.0
   * - output ports
     - 219.9
     - 221.7

Sign-off
--------

The first whole sign-off of the grade (``signoff run
signoff/owasco_btb_900mhz.toml --record``, 22 minutes on 8 threads) gave
SIGNOFF PASS, and ``make checks-900mhz`` gave 8 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Limit
   * - setup, func, SS
     - +82.9 ps (``fill_predecode[23]`` to ``refill_slot1_word[27]``)
     - >= 0
   * - hold, func, FF
     - +9.7 ps (a scan link in the update queue)
     - >= 0
   * - scan shift, setup and hold
     - +6.61 ns, +9.7 ps
     - >= 0
   * - port-register clock skew, SS
     - 23.4 ps
     - 55.6 ps
   * - static drop, VDD and VSS
     - 1.19%, 1.63%
     - 2.5%
   * - power, workload, typical corner
     - 67.09 mW (56.85 mW in the SRAMs)
     -
   * - idle standard-cell power (own check, at 1.111 ns)
     - 9.8% (0.940 of 9.621 mW)
     - 15%
   * - flops behind clock gates
     - 95.2%
     - 90%
   * - SLVT share (own check)
     - 2.3% (1,108 of 47,807 cells)
     - 25%
   * - utilization (own check)
     - 51.6%
     - 40 to 60%
   * - pins against the base (own check)
     - 788 of 788 equal
     - all
   * - cells placed, synthesized
     - 47,807, 40,401
     - about 48,000
   * - DRC, LVS
     - 0 violations on the run's draw of 52 windows, pass
     - clean

The deck counted 32,434 markers in 13 rule classes that stock blocks break
too and that sign-off does not judge. The base's release draw has markers in
the same 13 classes. The via classes of the grid's stacks rose most
(V5.M6.AUX.2 from 8,047 to 11,532 and V7.M8.AUX.2 from 821 to 1,635), as
the doubled M8 doubles the stacks, though the two draws cover different
windows.
