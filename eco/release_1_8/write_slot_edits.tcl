# WRITE-BACK DROP AT FIVE
# The queue count is two sums of weight one (_44894_ SN, _44896_ SN, both
# inverted) and three carries of weight two, whose inverted majority is
# _44897_. _44898_ gives the count below six to every gate of the drop, and
# _44899_ inverts it for the others. The count is below five when fewer than
# two carries are set, or when it is below six with both sums low, so the new
# gate takes every load of _44898_, the inverter included.
set below_five [new_net write_slot_five_out]
move_loads [driven_by _44898_ Y] $below_five {}
add_cell write_slot_five AO31x2_ASAP7_75t_L [list \
    A1 [driven_by _44898_ Y] A2 [driven_by _44896_ SN] A3 [driven_by _44894_ SN] \
    B [driven_by _44897_ Y] Y $below_five]

# FORCED SLOT
# The back end's ready is !blocked_next (_50188_) and the count at the end of
# the cycle, with both the accepted retire update and this cycle's write-back,
# below seven. Synthesis built it as one threshold on the sums of the count
# (_50210_, _50211_, _50207_), with the retire term inside its majority gates
# and the write-back in _45957_, _45960_ and _45916_, picked by the carry
# _44889_ CON (_45095_ inverts it) and by _45093_ (_45094_ inverts it). With
# the retire term tied on, that cone reduces to one AO31 on a term picked
# from the three, which gives the count with the write-back below six. The
# fetch ready register alone leaves _50188_.
set unblocked [driven_by _50188_ Y]
set ready_next [new_net write_slot_ready_next]
move_loads $unblocked $ready_next {_50212_/A1 _50212_/B1 _74416_/B _74420_/B}

set by_carry [new_net write_slot_pick_carry_out]
add_cell write_slot_pick_carry AO22x1_ASAP7_75t_L [list \
    A1 [driven_by _44889_ CON] A2 [driven_by _45960_ Y] B1 [driven_by _45095_ Y] B2 [driven_by _45957_ Y] Y $by_carry]
set picked [new_net write_slot_pick_writeback_out]
add_cell write_slot_pick_writeback AO22x1_ASAP7_75t_L [list \
    A1 [driven_by _45093_ Y] A2 $by_carry B1 [driven_by _45094_ Y] B2 [driven_by _45916_ Y] Y $picked]
set room [new_net write_slot_room_out]
add_cell write_slot_room AO31x2_ASAP7_75t_L [list \
    A1 [driven_by _50210_ Y] A2 [driven_by _50207_ Y] A3 $picked B [driven_by _50211_ Y] Y $room]

set idle [new_net write_slot_no_accept_out]
add_cell write_slot_no_accept NAND2x1_ASAP7_75t_L [list A [port_input fetch_req_valid] B [driven_by _41200_ Y] Y $idle]
add_cell write_slot_ready OA21x2_ASAP7_75t_L [list A1 $idle A2 $room B $unblocked Y $ready_next]
