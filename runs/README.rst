Runs
====

Each row is one run of the flow on a committed RTL. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints, their 5% derates
and 35 ps of setup uncertainty, on ideal clocks and estimated wires, so hold
figures before the clock tree mean little. SRAM arcs come from the typical-only
fakeram views with 10% derates, so every slack through a macro is an estimate.
Area is the standard-cell area from the cell LEF, taps included, macros not.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `First placement, no repair margin <first_placement.rst>`_
     - 578f5ab
     - placement
     - 51.0
     - 0
     - 9.4
     - 0
     - not routed
     - 42,557
     - 6,364
   * - `First placement, 100 ps repair margin <first_placement.rst>`_
     - 578f5ab
     - placement
     - 157.2
     - 0
     - 9.3
     - 0
     - not routed
     - 43,154
     - 6,410
   * - `Placement, no repair margin <first_placement.rst>`_
     - d8ab245
     - placement
     - 105.0
     - 0
     - 6.5
     - 0
     - not routed
     - 43,005
     - 6,371
   * - `Placement, 100 ps repair margin <first_placement.rst>`_
     - d8ab245
     - placement
     - 149.8
     - 0
     - 6.5
     - 0
     - not routed
     - 43,371
     - 6,410
   * - `Clock tree, SRAM trunk under the lookup gate <clock_tree.rst>`_
     - d8ab245
     - clock tree
     - 66.2
     - 0
     - 10.0
     - not routed
     - not routed
     - 45,112
     - 6,472
   * - `Route, flat 0.25 layer reduction <first_route.rst>`_
     - d8ab245
     - global route
     - not timed
     - not timed
     - not timed
     - 93
     - not routed
     - 45,112
     - 6,472
   * - `Route, 0.2 and 0.1 layer reductions <first_route.rst>`_
     - d8ab245
     - detailed route
     - 98.8
     - 0
     - 9.7
     - 0
     - 0
     - 46,024
     - 6,535
   * - `Route, SRAMs on a gate copy <clock_tree.rst>`_
     - d8ab245
     - detailed route
     - 85.8
     - 0
     - 2.4
     - 0
     - 0
     - 46,239
     - 6,541
   * - `Route, 15 ps hold margin, large delay cells <first_route.rst>`_
     - d8ab245
     - detailed route
     - 70.5
     - 0
     - 9.8
     - 0
     - 0
     - 47,033
     - 6,630
   * - `Route, lookup gate moved up the tree <clock_tree.rst>`_
     - d8ab245
     - detailed route
     - 95.8
     - 0
     - 4.6
     - 0
     - 0
     - 46,684
     - 6,623
   * - `Route after the recorder change <first_route.rst>`_
     - 1065b52
     - detailed route
     - 35.5
     - 0
     - 9.0
     - 0
     - 0
     - 46,157
     - 6,583
   * - `Route, previous flow on the new RTL <signoff_margins.rst>`_
     - cdb844e
     - detailed route
     - 86.1
     - 0
     - 12.3
     - 0
     - 0
     - 48,462
     - 6,925
   * - `Route, port registers clocked ahead <signoff_margins.rst>`_
     - cdb844e
     - detailed route
     - 69.0
     - 0
     - 7.6
     - 2
     - 0
     - 48,205
     - 6,906
   * - `Route, SRAM buffers sized at the tree, 50 ps route margin <signoff_margins.rst>`_
     - cdb844e
     - detailed route
     - 76.1
     - 0
     - 10.1
     - 0
     - 0
     - 48,311
     - 6,903
   * - `Route, scan enable free, two SRAM trunks <signoff_margins.rst>`_
     - cdb844e
     - detailed route
     - 97.2
     - 0
     - 12.3
     - 0
     - 0
     - 48,672
     - 6,917
   * - `Route, 10 ps hold margin throughout <signoff_margins.rst>`_
     - cdb844e
     - detailed route
     - 96.6
     - 0
     - 10.1
     - 0
     - 0
     - 47,457
     - 6,813
   * - `Route, seven-row power vias, three SRAM trunks <signoff_margins.rst>`_
     - cdb844e
     - detailed route
     - 95.0
     - 0
     - 10.2
     - 0
     - 0
     - 47,260
     - 6,813

   * - `Sign-off, first whole run (FAIL: rtl, ir, record) <first_signoff.rst>`_
     - cdb844e
     - sign-off
     - 108.9
     - 0
     - 9.5
     - 0
     - 0
     - 47,457
     - 6,813
   * - `Sign-off, release run at cc98a75 (PASS) <first_signoff.rst>`_
     - cdb844e
     - sign-off
     - 116.2
     - 0
     - 9.4
     - 0
     - 0
     - 47,260
     - 6,813
   * - `Route, register bits named as sign-off reads them <rtl_pairing.rst>`_
     - cdb844e
     - detailed route
     - 74.3
     - 0
     - 10.1
     - 0
     - 0
     - 47,469
     - 6,786
   * - `ECO, repair at the clock <eco.rst>`_
     - cdb844e + eco/
     - ECO, detailed route
     - 0.4
     - 0
     - 10.1
     - 0
     - 0
     - 47,787
     - not kept
   * - `ECO, repair 50 ps past the clock <eco.rst>`_
     - cdb844e + eco/
     - ECO, detailed route
     - 49.8
     - 0
     - 10.1
     - 0
     - 0
     - 47,787
     - 6,816
   * - `ECO sign-off, first whole run (FAIL: gatesim, record; clock spread 56.6 ps) <eco.rst>`_
     - cdb844e + eco/
     - sign-off
     - 63.0
     - 0
     - 9.1
     - 0
     - 0
     - 47,787
     - 6,816
   * - `Sign-off, release 1.0 at f230157, base (PASS) <release.rst>`_
     - cdb844e
     - sign-off
     - 102.7
     - 0
     - 9.4
     - 0
     - 0
     - 47,469
     - 6,786
   * - `Sign-off, release 1.0 at f230157, ECO revision (PASS) <release.rst>`_
     - cdb844e + eco/
     - sign-off
     - 63.9
     - 0
     - 9.1
     - 0
     - 0
     - 47,786
     - 6,816
   * - `900 MHz gap: the released base's layout timed at 1,111 ps (FAIL: setup, VSS drop 2.72%) <grade_900mhz.rst>`_
     - cdb844e
     - sign-off checks
     - -36.3
     - -549.6
     - 9.4
     - 0
     - 0
     - 47,469
     - 6,786
   * - `900 MHz trial 1: the base's settings at 1,111 ps (FAIL: VSS drop 2.71%) <grade_900mhz.rst>`_
     - cdb844e
     - sign-off checks
     - 89.0
     - 0
     - 9.6
     - 0
     - 0
     - 47,503
     - 6,840 (flow)
   * - `900 MHz trial 2: M8 at 10.8 um pitch (drop 1.19% VDD, 1.63% VSS) <grade_900mhz.rst>`_
     - cdb844e
     - sign-off checks
     - 82.9
     - 0
     - 9.7
     - 0
     - 0
     - 47,807
     - 6,867
   * - `Sign-off, 900 MHz grade, first whole run (PASS) <grade_900mhz.rst>`_
     - cdb844e
     - sign-off
     - 82.9
     - 0
     - 9.7
     - 0
     - 0
     - 47,807
     - 6,867
   * - `Sign-off, release 1.1 at 3baa03b, base (PASS) <release_1_1.rst>`_
     - cdb844e
     - sign-off
     - 102.7
     - 0
     - 9.4
     - 0
     - 0
     - 47,469
     - 6,786
   * - `Sign-off, release 1.1 at 3baa03b, ECO revision (PASS) <release_1_1.rst>`_
     - cdb844e + eco/
     - sign-off
     - 63.9
     - 0
     - 9.1
     - 0
     - 0
     - 47,786
     - 6,816
   * - `Sign-off, release 1.1 at 3baa03b, 900 MHz grade (PASS) <release_1_1.rst>`_
     - cdb844e
     - sign-off
     - 82.9
     - 0
     - 9.7
     - 0
     - 0
     - 47,807
     - 6,867
   * - `900 MHz grade, lookup chain trimmed (register skew 15.8 ps) <grade_clock_tree.rst>`_
     - cdb844e
     - sign-off slack and clocks
     - 91.2
     - 0
     - 9.7
     - 0
     - 0
     - 47,497
     - 6,844
   * - `Compact trial A, way columns <compact.rst>`_
     - cdb844e
     - placement
     - 145.4
     - 0
     - 7.1
     - 0
     - not routed
     - 45,241
     - 6,646
   * - `Compact trial B, two macro rows, backs abutted <compact.rst>`_
     - cdb844e
     - placement
     - 140.7
     - 0
     - 6.5
     - 0
     - not routed
     - 44,689
     - 6,591
   * - `Compact first route, backs abutted (FAIL: 2 router violations) <compact.rst>`_
     - cdb844e
     - detailed route
     - 90.8 (tree)
     - 0
     - 11.1 (tree)
     - 0
     - 2
     - 47,104 (tree)
     - 6,742 (tree)
   * - `Compact B, backs one grid step apart <compact.rst>`_
     - cdb844e
     - placement
     - 152.8
     - 0
     - 9.4
     - 0
     - not routed
     - 44,834
     - 6,594
   * - `Compact B, routed <compact.rst>`_
     - cdb844e
     - route
     - 67.2
     - 0
     - 10.3
     - 0
     - 0
     - 47,533
     - 6,788
   * - `Sign-off, compact derivative, first whole run (FAIL: record) <compact.rst>`_
     - cdb844e
     - sign-off
     - 86.4
     - 0
     - 9.8
     - 0
     - 0
     - 47,533
     - 6,788
   * - `Base, unit gates at the root <unit_gates_root.rst>`_
     - cdb844e (flow 3836a96)
     - route
     - 98.4
     - 0
     - 10.1
     - 0
     - 0
     - 47,519
     - 6,790
   * - `Base, the tree builder's root buffer taken out <unit_gates_root.rst>`_
     - cdb844e (flow 87a0b81)
     - route
     - 114.9
     - 0
     - 10.1
     - 0
     - 0
     - 47,595
     - 6,801
   * - `ECO revision on that base (FAIL: setup) <unit_gates_root.rst>`_
     - cdb844e + eco/ (flow 87a0b81)
     - route
     - -414.9
     - -36,734
     - 10.1
     - 0
     - 0
     - 47,837
     - 6,820
   * - `Base, M8 at 10.8 um, release 1.2 tree <ir_grid.rst>`_
     - cdb844e (flow 847ada1)
     - route
     - 104.3
     - 0
     - 10.1
     - 0
     - 0
     - 47,829
     - not recorded
   * - `Base, logic kept, M8 at 10.8 um (released) <unit_gates_root.rst>`_
     - cdb844e (flow a8adbd1)
     - route
     - 81.4
     - 0
     - 10.1
     - 0
     - 0
     - 47,768
     - 6,815
   * - `ECO revision on the released base <unit_gates_root.rst>`_
     - cdb844e + eco/ (flow a8adbd1)
     - route
     - 16.8
     - 0
     - 10.1
     - 0
     - 0
     - 48,103
     - 6,851
   * - `Base, port gates held too (trial, not committed) <unit_gates_root.rst>`_
     - cdb844e (flow a8adbd1)
     - route
     - 72.6
     - 0
     - 10.1
     - 0
     - 0
     - 47,747
     - not recorded
   * - `ECO revision on the trial base (FAIL: setup) <unit_gates_root.rst>`_
     - cdb844e + eco/ (flow a8adbd1)
     - route
     - -71.7
     - not recorded
     - 10.1
     - 0
     - 0
     - not recorded
     - not recorded
   * - `900 MHz grade, unit gates at the root <unit_gates_root.rst>`_
     - cdb844e (flow a8adbd1)
     - route
     - 79.9
     - 0
     - 10.1
     - 0
     - 0
     - 48,219
     - 6,909
   * - `Compact derivative, unit gates at the root <unit_gates_root.rst>`_
     - cdb844e (flow a8adbd1)
     - route
     - 68.5
     - 0
     - 10.1
     - 0
     - 0
     - 47,994
     - 6,781
   * - `Sign-off, release 1.3 at 0f3fa95, base (PASS) <release_1_3.rst>`_
     - cdb844e
     - sign-off
     - 95.2
     - 0
     - 9.5
     - 0
     - 0
     - 47,768
     - 6,815
   * - `Sign-off, release 1.3 at 0f3fa95, ECO revision (PASS) <release_1_3.rst>`_
     - cdb844e + eco/
     - sign-off
     - 36.0
     - 0
     - 9.8
     - 0
     - 0
     - 48,103
     - 6,851
   * - `Sign-off, release 1.3 at 0f3fa95, 900 MHz grade (PASS) <release_1_3.rst>`_
     - cdb844e
     - sign-off
     - 90.6
     - 0
     - 6.0
     - 0
     - 0
     - 48,219
     - 6,909
   * - `Sign-off, release 1.3 at 0f3fa95, compact derivative (PASS) <release_1_3.rst>`_
     - cdb844e
     - sign-off
     - 120.7
     - 0
     - 9.7
     - 0
     - 0
     - 47,994
     - 6,781
   * - `ECO revision, netlist patches, SDFHx1 epoch registers <eco_patch.rst>`_
     - cdb844e + eco/ (flow cd87ed4)
     - route
     - 50.7
     - 0
     - 10.1
     - 0
     - 0
     - not recorded
     - not recorded
   * - `ECO revision sign-off alone, first patch build (FAIL: electrical, parasitics) <eco_patch.rst>`_
     - cdb844e + eco/ (flow a4c7ded)
     - sign-off, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - 47,798
     - 6,821
   * - `ECO revision, netlist patches (released) <eco_patch.rst>`_
     - cdb844e + eco/ (flow 68d4976)
     - route
     - 50.4
     - 0
     - 10.1
     - 0
     - 0
     - 47,798
     - 6,821
   * - `Write slot alone <eco_patch.rst>`_
     - cdb844e + eco/ (flow 68d4976)
     - route
     - 81.4
     - 0
     - 10.1
     - 0
     - 0
     - 47,769
     - 6,815
   * - `Stale expansions alone <eco_patch.rst>`_
     - cdb844e + eco/ (flow 68d4976)
     - route
     - 50.6
     - 0
     - 10.1
     - 0
     - 0
     - 47,797
     - 6,821
   * - `Second base, port gates held (trial) <eco_patch.rst>`_
     - cdb844e (flow 5e14696 and held gates)
     - route
     - 72.6
     - 0
     - 10.1
     - 0
     - 0
     - 47,747
     - 6,824
   * - `ECO revision on the second base <eco_patch.rst>`_
     - cdb844e + eco/ (flow 68d4976)
     - route
     - 51.6
     - 0
     - 10.1
     - 0
     - 0
     - 47,777
     - 6,830
   * - `ECO revision on the third base (held gates, expander margin) <eco_patch.rst>`_
     - cdb844e + eco/ (flow 667a783)
     - route
     - 50.7
     - 0
     - 10.2
     - 0
     - 0
     - 48,582
     - 6,874
   * - `Sign-off, release 1.4 at 68d4976, base (PASS) <release_1_4.rst>`_
     - cdb844e
     - sign-off
     - 95.2
     - 0
     - 9.5
     - 0
     - 0
     - 47,768
     - 6,815
   * - `Sign-off, release 1.4 at 68d4976, ECO revision (PASS) <release_1_4.rst>`_
     - cdb844e + eco/
     - sign-off
     - 62.6
     - 0
     - 9.8
     - 0
     - 0
     - 47,798
     - 6,821
   * - `Sign-off, release 1.4 at 68d4976, 900 MHz grade (PASS) <release_1_4.rst>`_
     - cdb844e
     - sign-off
     - 90.6
     - 0
     - 6.0
     - 0
     - 0
     - 48,219
     - 6,909
   * - `Sign-off, release 1.4 at 68d4976, compact derivative (PASS) <release_1_4.rst>`_
     - cdb844e
     - sign-off
     - 120.7
     - 0
     - 9.7
     - 0
     - 0
     - 47,994
     - 6,781
   * - `Hold margins only, base (attempt A) <hold_cells.rst>`_
     - cdb844e
     - route
     - 67.6
     - 0
     - 5.1
     - 0
     - 0
     - 45,990
     - not read
   * - `Port targets at both corners, base (attempt E) <hold_cells.rst>`_
     - cdb844e
     - route
     - 52.4
     - 0
     - 4.9
     - 0
     - 0
     - 45,172
     - not read
   * - `Sign-off of attempt E, base (FAIL: record only; hold +0.8 ps) <hold_cells.rst>`_
     - cdb844e
     - sign-off
     - 70.8
     - 0
     - 0.8
     - 0
     - 0
     - 45,172
     - 6,587
   * - `Sign-off of attempt G, base (FAIL: record only) <hold_cells.rst>`_
     - cdb844e
     - sign-off
     - 82.1
     - 0
     - 4.6
     - 0
     - 0
     - 45,438
     - 6,601
   * - `Release 1.5 setting, base (attempt L) <hold_cells.rst>`_
     - cdb844e
     - route
     - 38.0
     - 0
     - 8.1
     - 0
     - 0
     - 45,345
     - 6,594
   * - `Sign-off, release 1.5 first run at 08f2777, compact derivative (PASS; tree 28.2 ps) <release_1_5.rst>`_
     - cdb844e
     - sign-off
     - 115.1
     - 0
     - 6.2
     - 0
     - 0
     - 46,152
     - 6,650
   * - `Compact tree, free tree delayed (attempt M) <compact_tree.rst>`_
     - cdb844e
     - route
     - 76.8
     - 0
     - 7.9
     - 0
     - 0
     - 45,944
     - 6,639
   * - `Compact tree, leaf buffers alone (attempt O) <compact_tree.rst>`_
     - cdb844e
     - route
     - 101.3
     - 0
     - 8.0
     - 0
     - 0
     - 46,162
     - not read
   * - `Compact tree, M and O (release setting) <compact_tree.rst>`_
     - cdb844e
     - route
     - 76.6
     - 0
     - 7.8
     - 0
     - 0
     - 45,945
     - 6,640
   * - `Sign-off, release 1.5 at e916d86, base (PASS) <release_1_5.rst>`_
     - cdb844e
     - sign-off
     - 95.4
     - 0
     - 5.3
     - 0
     - 0
     - 45,345
     - 6,594
   * - `Sign-off, release 1.5 at e916d86, ECO revision (PASS) <release_1_5.rst>`_
     - cdb844e
     - sign-off
     - 65.6
     - 0
     - 5.3
     - 0
     - 0
     - 45,375
     - 6,599
   * - `Sign-off, release 1.5 at e916d86, 900 MHz grade (PASS) <release_1_5.rst>`_
     - cdb844e
     - sign-off
     - 63.1
     - 0
     - 6.1
     - 0
     - 0
     - 45,812
     - 6,658
   * - `Sign-off, release 1.5 at e916d86, compact derivative (PASS) <release_1_5.rst>`_
     - cdb844e
     - sign-off
     - 104.4
     - 0
     - 3.3
     - 0
     - 0
     - 45,945
     - 6,640
   * - `Base with spare cells, release 1.5 tree settings <spare_cells.rst>`_
     - cdb844e
     - route
     - 71.3
     - 0
     - 7.6
     - 0
     - 0
     - 46,238
     - 6,743
   * - `Base with spare cells, free-tree chain and leaf sizing <spare_cells.rst>`_
     - cdb844e
     - route
     - 58.8
     - 0
     - 8.1
     - 0
     - 0
     - 46,251
     - 6,716
   * - `Metal-only revision, metal stage <metal_revision.rst>`_
     - cdb844e
     - route
     - 22.6
     - 0
     - 8.1
     - 0
     - 0
     - 46,251
     - 6,716
   * - `Sign-off, release 1.6 at bf3a469, base (PASS) <release_1_6.rst>`_
     - cdb844e
     - sign-off
     - 113.3
     - 0
     - 5.9
     - 0
     - 0
     - 46,251
     - 6,716
   * - `Sign-off, release 1.6 at bf3a469, ECO revision (PASS) <release_1_6.rst>`_
     - cdb844e
     - sign-off
     - 63.4
     - 0
     - 5.3
     - 0
     - 0
     - 46,279
     - 6,722
   * - `Sign-off, release 1.6 at bf3a469, metal-only revision (PASS) <release_1_6.rst>`_
     - cdb844e
     - sign-off
     - 35.1
     - 0
     - 5.8
     - 0
     - 0
     - 46,251
     - 6,716
   * - `Sign-off, release 1.6 at bf3a469, 900 MHz grade (PASS) <release_1_6.rst>`_
     - cdb844e
     - sign-off
     - 63.1
     - 0
     - 6.1
     - 0
     - 0
     - 45,812
     - 6,658
   * - `Sign-off, release 1.6 at bf3a469, compact derivative (PASS) <release_1_6.rst>`_
     - cdb844e
     - sign-off
     - 104.4
     - 0
     - 3.3
     - 0
     - 0
     - 45,945
     - 6,640
   * - `Base with the recorder mend, slack and electrical at b69891f <release_1_7.rst>`_
     - 5194c31
     - sign-off (slack, electrical)
     - 88.5
     - 0
     - 7.3
     - 0
     - not run
     - 46,669
     - 6,764
   * - `Stale expansions alone, constraints read before the wires, at 3cffea3 <release_1_7.rst>`_
     - 5194c31
     - late-change layout
     - 63.2
     - 0
     - 6.5
     - 0
     - 0
     - +618
     - not read
   * - `Sign-off, release 1.7 at a44e6ab, base (PASS) <release_1_7.rst>`_
     - 5194c31
     - sign-off
     - 70.8
     - 0
     - 5.5
     - 0
     - 0
     - 47,062
     - 6,800
   * - `Sign-off, release 1.7 at a44e6ab, ECO revision (PASS) <release_1_7.rst>`_
     - 5194c31
     - sign-off
     - 70.9
     - 0
     - 5.5
     - 0
     - 0
     - 47,100
     - 6,806
   * - `Sign-off, release 1.7 at a44e6ab, metal-only revision (PASS) <release_1_7.rst>`_
     - 5194c31
     - sign-off
     - 70.4
     - 0
     - 5.5
     - 0
     - 0
     - 47,062
     - 6,800
   * - `Sign-off, release 1.7 at a44e6ab, 900 MHz grade (PASS) <release_1_7.rst>`_
     - 5194c31
     - sign-off
     - 69.5
     - 0
     - 4.2
     - 0
     - 0
     - 46,217
     - 6,729
   * - `Sign-off, release 1.7 at a44e6ab, compact derivative (PASS) <release_1_7.rst>`_
     - 5194c31
     - sign-off
     - 79.5
     - 0
     - 3.3
     - 0
     - 0
     - 45,837
     - 6,672
   * - `Sign-off, release run at 898ae0c, ECO revision (FAIL, frozen: stale except list) <release_1_8.rst>`_
     - 4422b7e
     - sign-off (stopped in the metal-only revision)
     - not read
     - not read
     - not read
     - 0
     - 0
     - 46,754
     - 6,816
   * - `Sign-off, release 1.8 at dcc3b1f, base (PASS) <release_1_8.rst>`_
     - 4422b7e
     - sign-off
     - 53.9
     - 0
     - 2.6
     - 0
     - 0
     - 46,658
     - 6,804
   * - `Sign-off, release 1.8 at dcc3b1f, ECO revision (PASS) <release_1_8.rst>`_
     - 4422b7e
     - sign-off
     - 63.5
     - 0
     - 5.2
     - 0
     - 0
     - 46,754
     - 6,816
   * - `Sign-off, release 1.8 at dcc3b1f, metal-only revision (PASS) <release_1_8.rst>`_
     - 4422b7e
     - sign-off
     - 54.0
     - 0
     - 2.7
     - 0
     - 0
     - 46,658
     - 6,804
   * - `Sign-off, release 1.8 at dcc3b1f, 900 MHz grade (PASS) <release_1_8.rst>`_
     - 4422b7e
     - sign-off
     - 38.1
     - 0
     - 3.0
     - 0
     - 0
     - 46,439
     - 6,734
   * - `Sign-off, release 1.8 at dcc3b1f, compact derivative (PASS) <release_1_8.rst>`_
     - 4422b7e
     - sign-off
     - 96.9
     - 0
     - 6.3
     - 0
     - 0
     - 46,548
     - 6,762
   * - `Sign-off, release 1.9 at 9b31677, base (PASS) <release_1_9.rst>`_
     - 7ac8669
     - sign-off
     - 85.3
     - 0
     - 3.8
     - 0
     - 0
     - 46,194
     - 6,692
   * - `Sign-off, release 1.9 at 9b31677, ECO revision (PASS) <release_1_9.rst>`_
     - 7ac8669
     - sign-off
     - 76.5
     - 0
     - 5.7
     - 0
     - 0
     - 46,245
     - 6,700
   * - `Sign-off, release 1.9 at 9b31677, metal-only revision (PASS) <release_1_9.rst>`_
     - 7ac8669
     - sign-off
     - 68.9
     - 0
     - 4.2
     - 0
     - 0
     - 46,194
     - 6,692
   * - `Sign-off, release 1.9 at 9b31677, 900 MHz grade (PASS) <release_1_9.rst>`_
     - 7ac8669
     - sign-off
     - 78.0
     - 0
     - 5.0
     - 0
     - 0
     - 46,338
     - 6,754
   * - `Sign-off, release 1.9 at 9b31677, compact derivative (PASS) <release_1_9.rst>`_
     - 7ac8669
     - sign-off
     - 76.3
     - 0
     - 5.7
     - 0
     - 0
     - 45,730
     - 6,634

Records:

- `first_synthesis.rst`: the first synthesis of the full RTL, which sets the
  cell count for the region filter size.
- `first_placement.rst`: the first placements, and the repair margin that the
  read cycle needed.
- `check_faults.rst`: the flow's own checks on inputs with known faults.
- `clock_tree.rst`: clock gate size, the SRAM clock branch and hold at the
  port inputs.
- `first_route.rst`: global-route overflow over the macro columns and under
  the fill pins, and the first sign-off timing of the routed layout.
- `signoff_margins.rst`: the power via rule, the SRAM clock lead at both
  corners, setup and hold margins against sign-off, and the scan enable tree.
- `rtl_freeze.rst`: the RTL freeze, its measured area and the outline.
- `first_signoff.rst`: the first whole sign-off, its three failures and their
  fixes, and the release run that passed. Release 1.0 replaced its figures in
  ``signoff.csv``.
- `rtl_pairing.rst`: why the sign-off register pairing missed the array
  words of the recorder and expander, and the synthesis names that removed
  the ``[[retimed]]`` entry.
- `eco.rst`: the two late changes brought into the frozen base, their cell
  counts and the timing before and after.
- `release.rst`: release 1.0, one clean-clone run that signed off both
  revisions, with their worst paths, the read cycle's ten worst endpoints
  and the DRC draws. Its figures are in ``signoff.csv``.
- `grade_900mhz.rst`: the 900 MHz grade, the base timed at its period,
  the worst paths by cause, the plan and the trials that set its grid.
- `release_1_1.rst`: release 1.1, one clean-clone run that signed off the
  base, the ECO revision and the 900 MHz grade. Its figures are in
  ``signoff.csv``.
- `grade_clock_tree.rst`: the cause of the 900 MHz grade's clock skew and
  the trimmed lookup chain that mends it.
- `compact.rst`: the compact derivative, its two macro plans tried at
  placement and global route, its first and second route and its first
  whole sign-off.
- `drc_coverage.rst`: the DRC draws of the three designs after release 1.1,
  how their seeds were picked, the share of each layout in windows never
  drawn, and the tie cells behind the ECO revision's added stock markers.
  Release 1.4 finished the base's and the grade's draws on the release 1.3
  layouts (1.96% and 1.87% of the wire never drawn, 0 violations) and ran
  the compact derivative's windows never drawn in grouped clips.
- `refill_pocket.rst`: the rows between the C-BTB macros in the base and the
  compact derivative, their density, hold cells, detours and fill predecode
  paths, and why the placement is left as it is.
- `release_1_3.rst`: the release 1.3 run of all four designs, its first run
  stopped at the ECO revision's stale except list, figures and excerpts.
- `unit_gates_root.rst`: why the unit clock gates left the root in release
  1.2, how they are held there now, each design's gates, enables, tree and
  idle power before and after, the port gates, and the late-change stage on
  the new base.
- `ir_grid.rst`: where the base's static drop was, by layer, and the M8
  pitch derived from it.
- `idle_power_split.rst`: the release 1.2 base's idle and workload power by
  clock part, with the clock wire of the trunk, the free tree and each gate's
  branch, before the unit gates are held at the root, and the release 1.4 and
  1.5 bases side by side, where the free tree's deeper levels hold most of
  the idle rise.
- `eco_patch.rst`: the late changes as patches of the frozen netlist, how
  they were derived, the cells each build adds, moves, resizes and removes,
  each change alone, two other base builds, and the first attempts.
- `release_1_4.rst`: the release 1.4 run of all four designs, its stop in
  the ECO revision's hand-off, the layouts by checksum and the changed
  endpoints.
- `hold_cells.rst`: the hold cells of every design by cause, the margins
  set from the flow-to-sign-off correlation, the SRAM lead at the fast
  corner, the port registers ahead of the mean, scan chains by clock group,
  attempts A to L and the before-and-after tables of release 1.5.
- `compact_tree.rst`: the compact derivative's tree spread, the free tree
  delayed to the unit gates on the root net, the leaf buffers sized on
  extracted wires, and the bound that changed nothing.
- `release_1_5.rst`: the release 1.5 runs of all four designs at 08f2777
  and at e916d86, the layouts by checksum and the worst paths.
- `spare_cells.rst`: the spare groups of the base of release 1.6, their
  placement and reach, the spares by master with area, leakage and idle
  power, the base against release 1.5, the tree with spares and the idle
  split beside releases 1.4 and 1.5.
- `metal_revision.rst`: the ECO revision's function as a metal-only change of
  the spare-bearing base, its mapping onto spares, spares left, wiring and
  layer checks, equivalence, the write slot alone, the base digest, and its
  changed endpoints beside the ECO revision's.
- `release_1_6.rst`: the release 1.6 run of all five designs, the runs that
  did not count, and the layouts by checksum.
- `first_line_bound.rst`: the first-line check that counts late and
  dropped first lines, the directed cases inside and outside the bound's
  conditions, and the first lines measured outside them.
- `release_1_7.rst`: the recorder mend laid out in all five designs, the
  late-change patches written again for the new netlist, the constraints'
  SRAM check guard and ``scan_en`` timing, the release run and the layouts
  by checksum.
- `release_1_8.rst`: the recorder's full-queue mend laid out in all five
  designs, its directed test, the late-change patches written again for the
  new netlist with the metal-only write slot's first mapping, the release
  run, the stopped run before it, and the layouts by checksum.
- `release_1_9.rst`: the recorder's lagging-stream mend laid out in all
  five designs, its tests and the mutant that one of them answers, the
  late-change patches written again for the new netlist, the release run,
  the hold cells and tree spread that miss their bars, and the layouts by
  checksum.
- `port_gates.rst`: where the four port clock gates of the release 1.3
  base, grade and compact derivative stand and why, their enable slack and
  the idle power of their ungated trunk, and a held-gate trial base beside
  them.

``owasco_btb_place.png`` is the placement of the last placement row and
``owasco_btb_route.png`` the routed layout of the last row (M2 to M7), both
drawn by ``make picture`` (``flow/picture.tcl``) and reduced to 16 colours.
``owasco_btb_layout.png`` is the released base with its density, macros, pin
groups and clock spine (``flow/picture_layout.tcl``), as drawn by the release
run.

From the clock tree on, WNS is the slow corner's and hold the fast corner's,
with propagated clocks. Routed rows are timed on parasitics extracted with the
platform's rules, cells count no taps or fillers, and the DRC column is the
router's own count. Cells and area on those rows leave out taps and fillers.
