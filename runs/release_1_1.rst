Release 1.1
===========

Release 1.1 adds the 900 MHz grade to the base and the ECO revision of
release 1.0, and brings the per-corner hand-off constraints and the frozen
grid layers of the ECO revision's configuration. A clean clone of commit
3baa03b, with ``build`` pointing at an empty folder, ran::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8

It took 61 minutes on 8 threads. It built the base, froze it, built the ECO
revision on the frozen base and the grade with the base's pins, then ran the
sign-off, the project's own checks and the hand-off on each. Every commit
after 3baa03b touches only README, runs/ and doc/, or adds the DRC coverage
scripts and their make targets, which the run does not call.

Verdicts
--------

::

    SIGNOFF PASS owasco_btb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed
    equiv-eco: PASS
    SIGNOFF PASS owasco_btb-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    7 passed, 0 failed
    SIGNOFF PASS owasco_btb-900mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 passed, 0 failed
    handoff-base: build/handoff/base, 16 files, 249M, 0 s
    handoff-eco: build/handoff/eco, 25 files, 250M, 0 s
    handoff-900mhz: build/handoff/900mhz, 16 files, 258M, 0 s

The record check is not applicable with ``--record``, which wrote the
figures to ``signoff.csv``. The rows of the base and the ECO revision are
unchanged from release 1.0, since both rebuilt to the same layouts. The
grade's rows are new. Twelve standalone constraint files (three designs, two
modes, two corners) were read back at their own corner and matched the
project constraints within 1 ps.

The Liberty timing views of the hand-off are written one corner per run,
each run loading only its own corner's libraries, from the constraints
without ``set_driving_cell`` (``flow/views.tcl``), so that the fast view
cannot take the slow corner's delays. The layouts rebuilt at f556aea have the
release's checksums for the base and the ECO revision; in their views, and in
the grade's, the first clock-to-output entry of ``fetch_pred_target[0]``
reads:

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - ECO revision
     - 900 MHz grade
   * - slow
     - 368.7 ps
     - 369.1 ps
     - 406.4 ps
   * - fast
     - 208.6 ps
     - 208.8 ps
     - 224.2 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - 900 MHz grade
   * - period
     - 1,250 ps
     - 1,250 ps
     - 1,111 ps
   * - setup, func, SS
     - +102.7 ps
     - +63.9 ps
     - +82.9 ps
   * - hold, FF
     - +9.4 ps
     - +9.1 ps
     - +9.7 ps
   * - register clock skew, SS
     - 19.3 ps
     - 19.1 ps
     - 35.1 ps
   * - port-register skew, SS
     - 11.4 ps
     - 11.2 ps
     - 23.4 ps
   * - static drop, worst rail
     - 2.43%
     - 2.42%
     - 1.63%
   * - power, workload, typical corner
     - 59.65 mW
     - 59.72 mW
     - 67.09 mW
   * - of which the SRAMs
     - 50.71 mW
     - 50.68 mW
     - 56.85 mW
   * - cells placed
     - 47,469
     - 47,786
     - 47,807
   * - SLVT share
     - 1.0%
     - 1.3%
     - 2.3%
   * - idle power (own check)
     - 9.9%
     - 9.8%
     - 9.8%
   * - DRC violations on the run's draw
     - 0
     - 0
     - 0

Worst setup path of the grade
-----------------------------

The worst path of the grade is the C-BTB refill's predecode sum, the cause
that missed first when the base was timed at 1,111 ps. Its launch clock
comes through the fill port's gate, its capture clock through the lookup
gate::

    Startpoint: u_refill/fill_predecode[23]$_DFF_P_
    Endpoint: u_refill/refill_slot1_word[27]$_DFFE_PP_
                    0.0256    0.0023    0.2565 ^ u_refill/fill_predecode[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.5304    0.0443    0.0753    0.3318 ^ u_refill/fill_predecode[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
        10    6.5593    0.0424    0.0366    1.1034 ^ _52755_/Y (XOR2x2_ASAP7_75t_SL)
    ...
                    0.0108    0.0000    1.2159 ^ u_refill/refill_slot1_word[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        1.2159   data arrival time
                    0.0236    0.0010    1.3503 ^ u_refill/refill_slot1_word[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0350    1.3153   clock uncertainty
                              0.0060    1.3213   clock reconvergence pessimism
                             -0.0224    1.2988   library setup time
                                        0.0829   slack (MET)

Between the launching flop and the capturing one the path has 26 cells, 5 of them SLVT.

Not checked
-----------

- DRC ran on the release draw of 52 windows for each design. The further
  draws of all three, run after this release on the same layouts, are in
  ``drc_coverage.rst``.
- The fakeram macros are black boxes in DRC and LVS, and every timing and
  power figure through them rests on typical-only views.
- The hand-off sets were checked by their own read-back, not by a chip-level
  run.
