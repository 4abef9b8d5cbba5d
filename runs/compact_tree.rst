Compact derivative's tree spread
================================

The first release 1.5 layout of the compact derivative (run at 08f2777)
spread its tree, read without the port registers, 28.2 ps at SS after
routing, against the tree's own 25 ps target. The base (23.5 ps) and the
900 MHz grade (16.5 ps) met it. All figures below are the flow's route-stage
metrics (``clock_spread_tree_slow_ps`` and the rest in
``build/compact/route/metrics.txt``) unless marked as sign-off's, and each
attempt was built from the same placement at 8 threads.

Cause
-----

The tree builder hangs the lookup and footprint gates of this smaller die
straight on the root net, so the unit-gate step finds no tree buffers above
them and gives them no chain (``u_cg_lookup on the root net`` in the tree
log). Their branches are deeper than the free tree, and a chain can only add
delay, so nothing brought them back: after the SRAM trunks were hung on it,
the lookup branch ended 17.6 ps after the free registers at SS
(``u_cg_lookup chain : registers +17.6, +16.5 ps from the target``).

Attempt M: the free tree behind a chain of its own
--------------------------------------------------

With ``CLOCK_FREE_TREE_DELAY`` set (compact only), the free tree hangs on a
chain beside the root buffer (``clk_free_delay_*``), trimmed to the mean of
the registers behind the gates on the root net, and that mean is the target
of the other gates' chains. The trim runs after the unit gates move to the
root, again after the port gates, and once more after the SRAM trunks. No
port gate may hang on the chain's nets, which the last trim rebuilds. It
chose one BUFx12f::

    registers behind u_cg_lookup, u_cg_footprint at 219.7 ps slow, 133.9 ps fast
    clk_free chain BUFx12f_ASAP7_75t_L: registers +1.9, -2.8 ps from the target (slow, fast)

The spread fell from 29.2 to 16.8 ps after the tree step, but only to
25.9 ps routed. By branch on the extracted wires (slow corner):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - free
     - 343
     - 208.2
     - 219.0
     - 233.8
   * - lookup
     - 1,282
     - 207.8
     - 211.4
     - 214.3
   * - footprint
     - 4,020
     - 209.7
     - 214.8
     - 219.4
   * - update
     - 878
     - 215.8
     - 218.1
     - 220.9

The latest registers are the expander's prefetch outputs under
``clkbuf_leaf_29_clk_root``, a BUFx4 with 10 registers, 34 to 36 ps after
its input. On placement wires they read 228.1 ps, and extracted they came
5.7 ps later, while the lookup branch's mean came 10.4 ps earlier
(221.8 to 211.4 ps). The free tree is small and spread over the die, so its
nets are long, and there the estimate and the extraction part most.

Attempt N: a tighter bound for the tree builder
-----------------------------------------------

The tree builder spends skew on timing unless ``-max_skew`` bounds it, so
``CTS_MAX_SKEW`` was cut from 25 to 15 ps, with and without M. Both layouts
were the same as at 25 ps, DEF for DEF: the bound was not what set the
spread.

Attempt O: leaf buffers sized on extracted wires
------------------------------------------------

The route step now sizes again, after extraction and before the routed hold
repair, each leaf buffer whose registers end more than
``CLOCK_LEAF_WINDOW`` (10 ps, compact only) from the mean of the tree's
registers at SS, to the size in ``CLOCK_LEAF_BUFFERS`` that leaves them
nearest the window (``flow/clock_leaves.tcl``). Port-gate branches are left
out. Alone, on the release tree, it resized 35 leaves and reached 27.7 ps,
because the lookup and footprint branches were late as a whole. With M it
resized 17 leaves, the prefetch outputs' among them::

    tree registers at 214.8 ps (slow), 194 leaf buffers
    leaf clkbuf_leaf_29_clk_root, 10 registers at 233.6 to 234.3 ps: BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 0.0 ps outside the window
    17 leaf buffers resized

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (route stage)
     - 08f2777
     - M
     - O alone
     - M and O
   * - tree spread, SS / FF (ps)
     - 28.2 / 18.6
     - 25.9 / 12.3
     - 27.7 / 19.3
     - 17.4 / 10.5
   * - port skew, SS (ps)
     - 51.8
     - 57.1
     - 52.2
     - 57.0
   * - setup, SS (ps)
     - 99.8
     - 76.8
     - 101.3
     - 76.6
   * - hold, SS / FF (ps)
     - 15.0 / 8.0
     - 11.6 / 7.9
     - 15.0 / 8.0
     - 21.2 / 7.8
   * - SRAM lead at FF (ps, aim 32)
     - -1.0 to 17.9
     - 8.1 to 26.8
     - -0.6 to 18.6
     - 8.1 to 26.8
   * - SRAM address and enable slack (ps)
     - 108.0
     - 84.4
     - 107.8
     - 84.4
   * - cells
     - 46,152
     - 45,944
     - 46,162
     - 45,945

M and O together are the setting. The SRAM leads come closer to their
32 ps aim, because the launching registers in the free and update branches
now arrive with the lookup registers, and the access cycle pays for it: the
SRAM pins keep 84.4 ps. The compact derivative takes no late change, so the
150 ps that the base keeps for the write slot does not apply to it. Port
skew rises to 57 ps, inside the 62.5 ps window. It was 49.3 ps after the
tree step, so most of the rise comes with extraction, where the long trunks
to the north port gates come out faster than estimated (the plan's section
on port registers ahead of the mean).

Sign-off's slack, electrical and clocks checks on this layout, before the
release run: setup +104.4 ps, hold +3.3 ps, port-register skew 56.5 ps
(at most 62.5), all items passed.

The base and the grade do not set either option. Their tree and route
stages were built again with the new scripts, and their DEF files were the
release 1.5 ones by checksum.
