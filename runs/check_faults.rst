The flow's checks on faulty inputs
==================================

Each check of the CI flow was run once on an input with known faults, to
show that it fails. All three came from the placement at d8ab245.

Floorplan and scan check
------------------------

The placed DEF was edited to turn ``u_way1_entry`` to R180 and to move
``be_valid`` to the west edge, and two lines of the chain record were
swapped::

    FAIL macro_orientation: u_way1_entry/u_macro R180, pin edge toward its logic needs R0
    FAIL pin_sides: west 103, north 566, east 100, south 19; faults 1 {be_valid on M4 at 0.00 2.88, wants east on M4 M6}
    FAIL scan_chain_0: 840 flops, ends at 'scan_out[0]', record differs
    check_floorplan: FAIL (3 failed)

Placement checks
----------------

The placed database was edited to put ``u_way1_footprint`` on top of
``u_way1_entry`` and to take one cell's VDD pin off its net, and the constraints
got one port name that matches nothing::

    FAIL sdc_matches: 1 names or lists that match nothing {[WARNING STA-0366] port 'fetch_req_adr*' not found.}
    FAIL macros_legal: 11 macros, faults: {u_way1_entry\/u_macro overlaps u_way1_footprint\/u_macro} {u_way1_footprint\/u_macro not fixed}
    FAIL placement_legal: check_placement DPL-0033
    FAIL supply_pins: 1 supply pins on no net _39718_/VDD

A copy of the constraints without the east edge's port delays gave
``FAIL constrained_endpoints: 94 unconstrained endpoints``.

Equivalence
-----------

One AND2 of the placed netlist was changed to an OR2. The proof ended
NOT-EQUIVALENT (exit 1) after 91 s, against 8 s for the real netlist.
