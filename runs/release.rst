Release 1.0
===========

Both revisions were built and signed off by one run on a clean clone at
f230157, with an empty build folder: ``make signoff SIGNOFF_ARGS=--record``
on 8 threads, 40 minutes in all. It built the base from synthesis to GDS and
views, froze it, built the ECO revision on the freeze, and then ran the
sign-off command, the project's own checks and the equivalence proof of the
change, and wrote both hand-off sets.

::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed
    equiv-eco: PASS
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    7 passed, 0 failed
    handoff-base: build/handoff/base, 14 files, 248M
    handoff-eco: build/handoff/eco, 23 files, 250M

``record`` had no earlier rows for the ECO revision and wrote the figures of
both runs to ``runs/signoff.csv``, which the next whole run compares
against. The layouts of both revisions were byte for byte the GDS of the
working builds that the DRC draws below were run on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup slack, SS, functional
     - 102.7 ps
     - 63.9 ps
   * - hold slack, worst corner (FF)
     - 9.4 ps
     - 9.1 ps
   * - shift mode, setup at SS and hold at FF
     - 6,602.8 ps and 9.4 ps
     - 6,574.7 ps and 9.1 ps
   * - port-register clock skew, SS (limit 62.5 ps)
     - 11.4 ps
     - 11.2 ps
   * - register clock skew, SS
     - 19.3 ps
     - 19.1 ps
   * - placed cells, taps and fill aside
     - 47,469
     - 47,786
   * - synthesized cells
     - 40,226
     - 40,228
   * - utilization after routing
     - 51.2%
     - 51.4%
   * - static IR drop, VSS and VDD
     - 2.43% and 2.07%
     - 2.42% and 2.07%
   * - power on the workload, typical corner
     - 59.65 mW (50.71 in the SRAMs)
     - 59.72 mW (50.68 in the SRAMs)
   * - lookups per cycle, workload
     - 1.00
     - 0.998
   * - coverage, lines and branches
     - 99.3% and 97.9%
     - 99.3% and 98.3%
   * - mutants, all and control
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - cells added, moved, removed, resized by the change
     -
     - 413, 10, 96, 84 (goal: added and moved at most 474)

The project's own checks gave 1.0% and 1.3% SLVT, 95.2% of flops gated in
both, idle power at 9.9% and 9.8% of full load, 4-cycle predictions and
first prefetches 2 cycles after their prediction, and scan shift through all
8 chains (7,153 and 7,161 flops).

Worst paths
-----------

The worst setup path of the base at SS, from the functional sign-off
(``timing/func/SS/setup.rpt``), shortened to its ends::

    Startpoint: u_refill/fill_predecode[49]$_DFF_P_ (clocked by clk)
    Endpoint: u_refill/refill_slot0_word[19]$_DFFE_PP_ (clocked by clk)
       Delay      Time   Description
      0.0289    0.1866 ^ u_cg_fill_port/u_icg/GCLK (ICGx4_ASAP7_75t_L)
      0.0010    0.2725 ^ u_refill/fill_predecode[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0792    0.3518 v u_refill/fill_predecode[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ... 11 full-adder carries of the displacement sum ...
      0.0270    1.3349 ^ _52390_/Y (AO32x1_ASAP7_75t_L)
                1.3350   data arrival time
      0.0010    1.4907 ^ u_refill/refill_slot0_word[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0350    1.4557   clock uncertainty
      0.0060    1.4617   clock reconvergence pessimism
     -0.0241    1.4376   library setup time
                0.1027   slack (MET)

The path launches on the fill port's gate and captures on the lookup unit's
gate, whose clock reaches this register 32 ps earlier. The ECO revision's worst
setup path (63.9 ps) runs from the region filter's ``taken_q`` into the
expansion queue's pending lines, which the stale-expansion change rebuilt.

The worst hold path of the base at FF (``timing/func/FF/hold.rpt``)::

    Startpoint: be_data[82] (input port clocked by clk)
    Endpoint: u_backend/packet_data[82]$_DFF_P_ (clocked by clk)
       Delay      Time   Description
      0.0000    0.1407 v input external delay
      0.0012    0.1420 v be_data[82] (in)
      0.0096    0.1516 v hold9681/Y (BUFx2_ASAP7_75t_L)
      0.0096    0.1612 v hold9682/Y (BUFx2_ASAP7_75t_L)
      0.0141    0.1754 v input4730/Y (BUFx2_ASAP7_75t_L)
      0.0113    0.1866 v u_backend/packet_data[82]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.0027    0.1643 ^ u_backend/packet_data[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0100    0.1743   clock uncertainty
      0.0030    0.1772   library hold time
                0.0094   slack (MET)

The input delay counts from the reference register's early arrival, and the
port register sits on the back-end port gate, so two hold buffers of the
flow pad the path to 9.4 ps.

Read cycle
----------

The ten worst read-cycle endpoints of the base at SS, from
``scripts/read_cycle_table.py`` on the release run: the SRAM address and
enable pins (access cycle) and the registers that take the compare and
select of the read data.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Kind
     - Endpoint
     - From
   * - 285.7
     - read register
     - ``u_read_select/merge_ubtb_target[34]``
     - ``u_way3_entry/u_macro/rd_out[52]``
   * - 294.4
     - read register
     - ``u_read_select/merge_ubtb_target[39]``
     - ``u_way3_entry/u_macro/rd_out[52]``
   * - 300.3
     - read register
     - ``u_read_select/merge_ubtb_target[28]``
     - ``u_way3_entry/u_macro/rd_out[52]``
   * - 312.5
     - read register
     - ``u_read_select/merge_ubtb_target[44]``
     - ``u_way3_entry/u_macro/rd_out[52]``
   * - 358.4
     - read register
     - ``u_update_queue/result_way[0]``
     - ``u_way2_footprint/u_macro/rd_out[28]``
   * - 398.3
     - SRAM input
     - ``u_way3_entry/u_macro/ce_in``
     - ``u_reset_sweep/blocked``
   * - 420.4
     - read register
     - ``u_update_queue/result_way[1]``
     - ``u_way2_footprint/u_macro/rd_out[28]``
   * - 424.5
     - SRAM input
     - ``u_way2_entry/u_macro/ce_in``
     - ``u_reset_sweep/blocked``
   * - 426.4
     - SRAM input
     - ``u_cbtb_slot0/u_macro/ce_in``
     - ``u_reset_sweep/blocked``
   * - 427.1
     - SRAM input
     - ``u_cbtb_slot1/u_macro/ce_in``
     - ``u_reset_sweep/blocked``

The plan keeps 150 ps on every SRAM address and enable pin and 100 ps on the
read-cycle register for the write slot. The base has 398.3 ps and 285.7 ps.
The write slot in its final form does not reach that path. In the ECO
revision the same endpoints read 396.4 ps and 285.6 ps, and the new path to
``fetch_req_ready`` meets the clock by 115.0 ps (790.2 ps in the base, where
only the reset drives it).

DRC draws
---------

The deck runs on 52 of the die's 260 windows per run. Besides the release
draw, six further draws (``--seed`` 1 to 6, each with its own ``--out``)
ran on the base's final layout, byte for byte the released GDS. Each found
no violation beyond the rule classes that stock blocks break.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Violations
   * - release (base and ECO revision)
     - 52
     - 0
   * - seeds 1 to 4
     - 52 each, 115 together
     - 0
   * - seeds 5 and 6
     - 52 each
     - 0
   * - all seven draws of the base
     - 143 of 260
     - 0

``scripts/drc_windows.py`` counts the windows from each run's window clips.
The ECO revision was checked on the release draw only, and no draw was aimed
at its changed cells.

Not checked
-----------

- 117 of the base's 260 windows were never drawn by the deck.
- The fakeram macros are black boxes in DRC and LVS, and every timing and
  power figure through them rests on typical-only views.
- The hand-off constraints were read back and timed only at the slow
  corner.
