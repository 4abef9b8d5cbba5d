Late changes as patches of the frozen netlist
=============================================

Up to release 1.3 the late-change stage synthesized the patched RTL and let
the router's netlist update bring it into the frozen layout. The update
rebuilt every cone whose function changed, so the ECO revision added 343
cells, moved 26, resized 84 and removed 96 for about 30 cells of new
function, and its timing followed the base build: +36.0 ps at sign-off on
the released base, -71.7 ps at the route stage on a trial base with the port
gates held (``unit_gates_root.rst``, section Late changes on the new base).
In release 1.4 each change is a patch of the frozen netlist itself, and the
resynthesis serves only the equivalence proof and the testbench.

Method
------

We traced each change from its RTL patch into the frozen netlist and wrote
the edits by hand (``eco/write_slot_edits.tcl``,
``eco/stale_expansions_edits.tcl``, described cell by cell in the late
changes' notes in ``eco/``). We found the nets that the edits use by
computing the function of every net in the cone of a few registers by
enumeration, which ``scripts/net_functions.py`` does (``make
check-net-functions`` runs it on the write slot). For example, with the
eight queue valid bits as inputs, ``_44806_`` CON and ``_44807_`` Y together
give "six or more" and no net gives "five or more", while the adder's sums
do. The script was a search aid only: the proof is ``make equiv-eco`` on
every build.

- Registers and base cells are named by their synthesized names, which
  every layout of the frozen netlist keeps (``REPAIR_KEEP_LOGIC`` keeps
  repair from restructuring them). Buffers that repair or the hold step
  added are never named. A signal's loads are found through its buffer tree
  (``flow/eco_edits.tcl``, ``move_loads``).
- A new register takes the clock leaf, scan enable and scan position of a
  base register of its stage: it enters the chain just ahead of it.
- Constants are folded: no tie cell is added.
- The stage then places each new cell at the mean of its nets' placed cells,
  legalizes with every base cell locked, draws the wiring of the touched
  nets again, routes, sizes at 50 ps past the clock, fixes hold, routes and
  fills, as before.

Results at the route stage
--------------------------

Figures are the stage's own (``build/eco/VARIANT/final/metrics.txt``), at
commit 68d4976 (patch files as released; the third base at the next
commit, whose port rule it needed, below), on the frozen base of release 1.3
unless named. Slack before sizing is the stage's first timing on extracted
wires, after the first detailed route.

.. list-table::
   :header-rows: 1

   * - Build
     - Added
     - Moved
     - Resized
     - Removed
     - Setup before sizing (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Equivalence
   * - release 1.3, cone rebuild (sign-off)
     - 343
     - 26
     - 84
     - 96
     - 
     - +36.0
     - +9.8
     - PASS
   * - write slot alone
     - 3
     - 0
     - 0
     - 2
     - +81.4
     - +81.4
     - +10.1
     - PASS
   * - stale expansions alone
     - 29
     - 0
     - 11
     - 0
     - -1.1
     - +50.6
     - +10.1
     - PASS
   * - both (ECO revision)
     - 32
     - 0
     - 8
     - 2
     - -0.8
     - +50.4
     - +10.1
     - PASS
   * - both, second base (port gates held)
     - 32
     - 2
     - 13
     - 2
     - -8.0
     - +51.6
     - +10.1
     - PASS
   * - both, third base (port gates held, expander margin)
     - 32
     - 0
     - 1
     - 2
     - +49.3
     - +50.7
     - +10.2
     - not run

The write slot alone adds no register and leaves the base's timing as it
was (+81.4 ps is the released base's own route-stage figure). The hand count
is about four gates for it and 29 cells for the stale expansions (the late
changes' notes in ``eco/``), so the patch is within one or two cells of the
hand count. The resized cells are base gates of the expander's pick and
prefetch address path, sized by the stage because the queue check enters
the pick (below). The ECO revision adds 32 cells and moves none, 0.07%
against the 1% allowed (474), and its frozen except list holds 10 names: the
8 new registers and the 2 removed cells. A sign-off run of the ECO revision
alone (``--only`` frozen, goals, parasitics, electrical, slack, structure,
design and placement) gave +62.6 ps of setup at SS and +9.8 ps of hold at FF,
``eco_cells_changed`` 32 and the frozen check passing; the release record has
the whole run.

First attempt
-------------

The first patch took the base's SDFHx1 for the epoch registers. Before
sizing, the prefetch address registers missed by 27.7 ps::

    u_footprint/u_expander/epoch_q[1]$_DFFE_PP_/QN   382.4 ^  fanout 5, slew 145.3
    stale_queue_differs1/Y                           430.3 ^
    stale_queue/Y                                    478.5 ^
    stale_queue_empty1/Y                             520.4 ^
    _52513_/Y ... _53118_/Y ... _69206_/Y           1460.0 v
    u_footprint/u_expander/l1i_pf0_addr[40]$_DFFE_PP_/D  slack -27.7

The RTL keeps the epoch check out of the oldest-first pick, but the netlist
has no net for the candidate valid or the keep bits alone, so the patch
gates every load of the queue's valid bits and the pick takes the check.
Sizing closed it at +50.7 ps, resizing 20 base cells and moving 2. The epoch
registers drive five loads, so they now take SDFHx2: before sizing -0.8 ps,
8 base cells resized and none moved.

A sign-off run of the ECO revision alone (``--out`` of its own, before the
release run) then failed two checks::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: fetch_req_valid
    FAIL  parasitics   fail SS: 40 of 49084 loaded nets have no or partial parasitics
                       (unrouted or open?): _03575_, clknet_leaf_47__07702_, clknet_leaf_56__07702_, ...

- ``write_slot_force`` took ``fetch_req_valid`` on the port's own net,
  beside its input buffer. It now takes the buffer's output
  (``port_input``).
- The new registers were created under their plain names, where the
  database keeps the base's flattened names with ``/``, ``[`` and ``]``
  escaped. The DEF then named them as hierarchical cells with bus pins,
  and the parasitics reader lost every net on their pins (their clock
  leaves, scan enables and scan neighbours). They are now created escaped.

The rest of that run was stopped when the stage was built again.

Second and third base
---------------------

The same patch files were applied to two other base builds:

- The second base is the base at 5e14696 built with the port gates held
  don't-touch beside their pins and the tree evened out again after them
  (the release 1.3 trial's tree script), in ``build/trial_pg`` and frozen in
  ``build/freeze_trial_pg``. Its own route stage gave +72.6 ps. Every cell
  of the patch found its net. It routed at +51.6 ps after sizing, from
  -8.0 ps before, on the same path as above (``l1i_pf0_addr[34]``).
- The third base is a release 1.3 trial frozen from a8adbd1 with the port
  gates held and 150 ps more setup uncertainty on the expander queue and
  prefetch address registers during its build, so its expander is faster
  than the released one's. Its fetch valid port drives a hold buffer ahead of
  the input buffer, and the first patch, which looked for the input buffer
  by name, stopped there; the patch now takes the first buffer on the port's
  net. It routed at +50.7 ps with one cell resized.

Release 1.3's cone rebuild missed by 71.7 ps on the port-gate trial base,
where the patch now routes with +51.6 ps. The second and third bases were
not signed off. The second base's final netlist was proven equal to the RTL
with both patches (``make equiv-eco FREEZE_DIR=build/freeze_trial_pg
ECO_VARIANT=second_base``), the third's was not. They are run records, not
deliverables.

On the release 1.5 base
-----------------------

Release 1.5 lays the base out again with less hold padding (``hold_cells.rst``)
from the same synthesized netlist, so the patches' cell names still hold.
Both edit files apply unchanged; no edit was changed. The frozen except list
was regenerated by ``scripts/eco_except.py`` (10 names: the 8 new registers
and the 2 removed cells, no base cell moved). Figures from the release run at
08f2777:

.. list-table::
   :header-rows: 1

   * - Build
     - Added
     - Moved
     - Resized
     - Removed
     - Setup, route stage (ps)
     - Hold, route stage (ps)
     - Proof
   * - ECO revision (both changes)
     - 32
     - 0
     - 5
     - 2
     - +55.0
     - +8.1
     - ``equiv-eco`` PASS
   * - write slot alone
     - 3
     - 0
     - 3
     - 2
     - +55.4
     - +8.1
     - PASS
   * - stale expansions alone
     - 29
     - 0
     - 6
     - 0
     - +55.2
     - +8.1
     - PASS

The ECO revision signed off with ``[frozen]`` against the new base (SIGNOFF
PASS, 29 checks). The endpoints that the changes touch, base against ECO
revision, both from the release run (``scripts/changed_paths.py``), setup
at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, base
     - Setup, ECO
     - Hold, base
     - Hold, ECO
   * - fetch ready register
     - 799.7
     - 142.9
     - 21.3
     - 21.3
   * - back-end ready register
     - 181.3
     - 153.7
     - 62.3
     - 60.3
   * - update queue valid registers
     - 165.7
     - 165.6
     - 11.9
     - 11.9
   * - SRAM address and enable pins (150 kept)
     - 445.8
     - 445.7
     - 30.4
     - 30.4
   * - read-cycle registers (100 kept)
     - 264.5
     - 264.5
     - 
     - 
   * - expander queue registers
     - 95.4
     - 72.4
     - 7.8
     - 7.8
   * - prefetch port registers
     - 105.0
     - 65.6
     - 9.9
     - 10.0
   * - epoch registers
     - 
     - 973.9
     - 
     - 10.9

The prefetch address registers lose 39.4 ps as in release 1.4 (the stale
check gates every load of the queue valid bits, so it enters the
oldest-first pick).

On the spare-bearing base (release 1.6)
---------------------------------------

Release 1.6 lays the base out again with 57 groups of spare cells
(``spare_cells.rst``), from the same synthesized netlist. Both edit files
apply unchanged. The frozen except list was regenerated by
``scripts/eco_except.py`` (12 names: the 8 new registers, the 2 removed
cells and the inverter pair ``rebuffer772``/``rebuffer773``, which the
base's repair had left without loads and the stage's sweep of idle repair
buffers now removes). Figures from the release run at bf3a469:

.. list-table::
   :header-rows: 1

   * - Build
     - Added
     - Moved
     - Resized
     - Removed
     - Setup, route stage (ps)
     - Hold, route stage (ps)
     - Proof
   * - ECO revision (both changes)
     - 32
     - 0
     - 1
     - 4
     - +50.9
     - +8.1
     - ``equiv-eco`` PASS
   * - write slot alone
     - 3
     - 0
     - 0
     - 4
     - +58.8
     - +8.1
     - PASS
   * - stale expansions alone
     - 29
     - 0
     - 1
     - 2
     - +50.1
     - +8.1
     - PASS

The ECO revision signed off with ``[frozen]`` against the new base (SIGNOFF
PASS, 29 checks, setup +63.4 ps, hold +5.3 ps). Its changed endpoints stand
beside the metal-only revision's in ``metal_revision.rst``. The spares stay
unused and at their places in it (``check-spares`` passes on its layout).

Not checked here
----------------

The route-stage figures above are the stage's own extraction. The signed
off figures of the ECO revision are in the release 1.4 and 1.5 records.
