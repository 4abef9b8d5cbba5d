Metal-only revision, release 1.6
================================

``owasco_btb-metal`` is the ECO revision's function built as a change of the
spare-bearing base's wiring alone (specification, section Spare cells and
metal-only changes). ``make metal`` maps both patches onto spares, draws the
touched nets again with every other net held, and streams the GDS. The
first figures below are from the build at 4a4738f and its sign-off run
(``signoff run signoff/owasco_btb_metal.toml -j 8``), whose layout the
release run at bf3a469 built again (``release_1_6.rst``), and the
comparison with the ECO revision is the release run's.

Sign-off
--------

Every check passed but ``record``, which asks for the revision's row in
``signoff.csv`` that only a ``--record`` run writes::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        4 of 4 items passed
    figures: ... setup_slack_ns=0.035087 hold_slack_ns=0.00576 ... metal_cells_changed=0
    SIGNOFF FAIL owasco_btb-metal (not signed off): 29 passed; failed: record

The frozen check holds ``base_layers``, pins, pin order, outline and clock
tree against the frozen base's DEF, and the M8, M9, V7 and V8 layers, with
no except entry. It counts 0 cells added, moved, resized or removed and 66
nets rerouted, and the goal on their sum is met at 0.

Mapping
-------

Each gate of the patches went to the nearest unused spare of its kind, and
each register to the nearest spare flop of its base neighbour's clock group.
Reach is the farthest pin of the spare's nets, scan hops left out, in um of
Manhattan distance.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Reach
   * - write-back drop at five (OR3)
     - ``spare_g06_or3_0``, beside the queue count
     - 47.3
   * - forced slot (AND2)
     - ``spare_g34_and2_0``, midway between ``fetch_req_valid`` and the
       queue's ready term
     - 75.5
   * - ready register's next state (AOI21)
     - ``spare_g07_aoi21_0``, beside ``fetch_req_ready``
     - 72.9
   * - ``epoch_q[1:0]``, ``compare_epoch_q[1:0]`` (free clock)
     - flops of g03, g01, g00, g02, beside the compare stage's valid
     - 3.7 to 21.6
   * - ``mask_epoch_q[1:0]``, ``queue_epoch_q[1:0]`` (footprint clock)
     - flops of g04, g05, g35, g36
     - 2.8 to 21.7
   * - epoch increment, clear and true polarity (2 XOR2, 2 AND2, NOR2,
       2 INV)
     - g00, g01, g03, g35
     - 4.9 to 34.1
   * - mask load and check (2 AOI22, 2 XOR2, OR3)
     - g01, g03, g36
     - 12.1 to 43.9
   * - queue check and gating (2 XOR2, 6 OR2, NOR2)
     - g00 to g05
     - 8.8 to 20.4

The patch's XNOR2 became an XOR2 on the true epoch, so 32 spares carry the
29 cells of the layout patches plus the three gates of the write slot, with
no tie cell of a group used for a constant. The two base cells that the
patches replace (``_44807_``, ``_73795_``) keep their places and inputs with
their outputs open. The full table is ``reports/spares_used.txt`` of the
stage, and is part of the hand-off set.

Spares used by master: 8 SDFHx2, 5 XOR2x1, 6 OR2x2, 3 AND2x2, 2 OR3x1, 2
NOR2x1, 2 INVx2, 2 AOI22x1 and 1 AOI21x1, from 11 groups. Spares left by
region, four columns of the core by three rows (column, row from the
south-west), in whole groups and by kind (``reports/spares_left.txt``):

.. list-table::
   :header-rows: 1

   * - Region
     - Whole groups
     - Fewest left of a kind
   * - 1,1 (the expander)
     - 2
     - 3 SDFHx2, 4 OR2, 4 XOR2
   * - 2,1
     - 3
     - 3 OR3, 4 SDFHx2
   * - 1,2 (the ready register)
     - 4
     - 4 AOI21
   * - every other region
     - 4 or 5
     - 4

Every region keeps unused spares of every kind.

Wiring
------

65 nets were drawn again and one, the old drop net of ``_44807_``
(``_11659_``), was removed. The router held 46,779 nets as special nets of
1,226,416 shapes and left no violation. ``make checks-metal`` runs the
change's own checks, each seen failing on its bad inputs
(``tests/metal_checks.py``, in CI)::

    PASS check-layers 17 of 17 layers below M1 identical, 12 metal layers changed (M2 drawing 20/0 +176 -124; V1 drawing 21/0 +137 -118; V2 drawing 25/0 +259 -166; M3 drawing 30/0 +203 -97; V3 drawing 35/0 +162 -62; M4 drawing 40/0 +139 -47; V4 drawing 45/0 +127 -40; M5 drawing 50/0 +83 -31; V5 drawing 55/0 +38 -25; M6 drawing 60/0 +20 -22; V6 drawing 65/0 +4 -17; M7 drawing 70/0 +2 -8)
    PASS check-nets 46821 nets compared, 0 unlisted differ, 43 of 66 listed changed, 23 new, 2 special nets
    PASS check-base-digest 17 layers below M1, 386650 components

A metal stepping therefore remakes the masks of M2 to M7 and V1 to V6. M1
and everything below it are the base's. The net check first failed on the
removed net, which the touched list did not name, and the list now holds
it.

Equivalence
-----------

The spare flops keep their own names, so ``make equiv-eco
ECO_VARIANT=metal`` proves a copy of the final netlist in which each of the
eight used spare flops takes the name of the register it implements
(``scripts/spare_names.py``). On the netlist as it is, the proof found no
relation between 63 of the reference's registers and the netlist's and
ended undecided. With the names it passed. Sign-off's own equivalence check
read the final netlist as it is and passed.

The write slot alone was built and proven as a metal-only change too
(``make metal-write-slot``): 13 nets drawn again, one removed, the three
gates on the same spares as above, no spare flop, equivalence PASS, and
setup +58.8 ps and hold +8.1 ps in the flow.

Beside the ECO revision
-----------------------

Both revisions from the release run at bf3a469, on the same frozen base.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (all layers)
     - Metal-only revision
   * - cells added / moved / resized / removed
     - 32 / 0 / 1 / 4
     - 0 / 0 / 0 / 0
   * - spares used
     - none
     - 32 from 11 groups
   * - nets rerouted (frozen check)
     - 81
     - 66
   * - layers that differ from the base
     - every layer, with the new cells
     - M2 to M7 and V1 to V6
   * - sign-off setup / hold
     - +63.4 / +5.3 ps
     - +35.1 / +5.8 ps

The endpoints that the changes touch, from the three sign-off runs of the
release (``scripts/changed_paths.py`` with the metal run's spare flops read
as the registers they implement), setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, base
     - Setup, ECO
     - Setup, metal
     - Hold, base
     - Hold, ECO
     - Hold, metal
   * - fetch ready register
     - 798.6
     - 173.9
     - 144.5
     - 14.4
     - 14.0
     - 14.4
   * - back-end ready register
     - 164.5
     - 163.7
     - 145.5
     - 31.1
     - 31.1
     - 31.1
   * - update queue valid registers
     - 213.8
     - 213.9
     - 213.8
     - 9.0
     - 9.0
     - 9.0
   * - SRAM address and enable pins (150 kept)
     - 441.0
     - 440.8
     - 436.8
     - 18.5
     - 18.6
     - 18.5
   * - read-cycle registers (100 kept)
     - 403.2
     - 403.3
     - 403.2
     -
     -
     -
   * - expander mask stage
     - 671.9
     - 668.6
     - 670.7
     - 7.7
     - 7.7
     - 7.7
   * - expander queue registers
     - 113.3
     - 63.4
     - 43.4
     - 11.0
     - 8.7
     - 11.0
   * - prefetch port registers
     - 131.0
     - 64.2
     - 35.1
     - 11.4
     - 11.4
     - 11.4
   * - epoch registers
     -
     - 869.7
     - 869.8
     -
     - 10.2
     - 9.7

The prefetch address registers bind in both revisions. The stale-expansion
check gates every load of the queue's valid bits, so it enters the
oldest-first pick, and from ``epoch_q[0]`` to ``l1i_pf0_addr[45]`` the metal
revision has only unsized spares at up to 20 um, where the ECO revision's
stage sizes its new cells and one base buffer. It still keeps 35.1 ps, so
no attempt to close it was needed. The read cycle and the SRAM inputs keep
their margins.

Base digest
-----------

``eco/base_digest.txt`` holds the digest of the base of this release (17
layers below M1 and 386,650 components). The metal stage verifies it
before it edits anything. A base built with one setting changed
(``SPARE_REACH=16``, which places three more fill-in groups) fails it::

    FAIL check-base-digest 17 layers below M1, 386529 components 11 layers below M1 differ: well pin 1/251 (0 polygons, 382038 texts against 0, 382159), ...

Not run here
------------

The DRC of the touched windows is in ``drc_coverage.rst``, section Metal
revision. Nothing in this revision was sized or moved to meet timing,
since a metal change cannot.
