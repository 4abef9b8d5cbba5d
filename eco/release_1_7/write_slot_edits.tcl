# WRITE-BACK DROP AT FIVE
# The queue count is two sums of weight one (_45271_ SN, _45273_ SN, both
# inverted) and three carries of weight two, whose inverted majority is
# _45274_. _45275_ gives the count below six to every gate of the drop, and
# _45641_ inverts it for the others. The count is below five when fewer than
# two carries are set, or when it is below six with both sums low, so the new
# gate takes every load of _45275_, the inverter included.
set below_five [new_net write_slot_five_out]
move_loads [driven_by _45275_ Y] $below_five {}
add_cell write_slot_five AO31x2_ASAP7_75t_L [list \
    A1 [driven_by _45275_ Y] A2 [driven_by _45271_ SN] A3 [driven_by _45273_ SN] \
    B [driven_by _45274_ Y] Y $below_five]

# FORCED SLOT
# _73644_ is the back end's ready term under an accepted retire update, fewer
# than six entries at the end of the cycle with this cycle's write-back.
# _73623_ is the inverted fetch handshake and _73626_ the inverted blocked
# term. _73626_ also drives be_ready through _73649_, which keeps it, and the
# fetch ready register alone takes the new gate.
set ready_next [new_net write_slot_ready_next]
move_loads [driven_by _73626_ Y] $ready_next {_73649_/B}
add_cell write_slot_ready OA21x2_ASAP7_75t_L [list \
    A1 [driven_by _73623_ Y] A2 [driven_by _73644_ Y] B [driven_by _73626_ Y] Y $ready_next]
