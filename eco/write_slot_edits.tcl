# WRITE-BACK DROP AT FIVE
# The queue count is two sums of weight one (_46291_ SN, _46293_ SN, both
# inverted) and three carries of weight two, whose inverted majority is
# _46295_. _46296_ gives the count below six to every gate of the drop, and
# _46312_ inverts it for the others. The count is below five when fewer than
# two carries are set, or when it is below six with both sums low, so the new
# gate takes every load of _46296_, the inverter included.
set below_five [new_net write_slot_five_out]
move_loads [driven_by _46296_ Y] $below_five {}
add_cell write_slot_five AO31x2_ASAP7_75t_L [list \
    A1 [driven_by _46296_ Y] A2 [driven_by _46293_ SN] A3 [driven_by _46291_ SN] \
    B [driven_by _46295_ Y] Y $below_five]

# FORCED SLOT
# The back end's ready is !blocked_next (_73656_) and the room that its
# retire term selects. With a retire update accepted the room is the count at
# the end of the cycle, with this cycle's write-back, below six (_73675_),
# which is the complement of six or more. The fetch ready register alone
# leaves _73656_ and takes that room when a lookup is accepted.
set unblocked [driven_by _73656_ Y]
set ready_next [new_net write_slot_ready_next]
move_loads $unblocked $ready_next {_73659_/D _73676_/A1 _73676_/B1}

set idle [new_net write_slot_no_accept_out]
add_cell write_slot_no_accept NAND2x1_ASAP7_75t_L [list A [port_input fetch_req_valid] B [driven_by _40828_ Y] Y $idle]
add_cell write_slot_ready OA21x2_ASAP7_75t_L [list A1 $idle A2 [driven_by _73675_ Y] B $unblocked Y $ready_next]
