# WRITE-BACK DROP AT FIVE
# The queue count is the popcount of the eight valid bits: four times the
# final carry (_44806_ CON), twice the final sum (_44806_ SN) and the two
# lower sums (_44801_ SN, _44804_ SN). The base drops a write-back through
# _44809_ at six or more, the carry with _44807_ (final sum, or both lower
# sums). Five or more is the carry with any of the three sums.
set five [new_net write_slot_five_out]
add_cell write_slot_five OR3x1_ASAP7_75t_L [list \
    A [driven_by _44806_ SN] B [driven_by _44801_ SN] C [driven_by _44804_ SN] Y $five]
move_loads [driven_by _44807_ Y] $five {}
remove_idle_buffers
remove_cell _44807_

# FORCED SLOT
# _73792_ is the back end's ready term under an accepted retire update, the
# count at the end of the cycle with this cycle's write-back, six or more.
# _73795_ inverted the blocked term alone into the ready register. The new
# gate also holds the ready low after a lookup accepted at that count.
set force [new_net write_slot_force_out]
add_cell write_slot_force AND2x2_ASAP7_75t_L [list \
    A [port_input fetch_req_valid] B [driven_by _73792_ Y] Y $force]

set ready_next [driven_by _73795_ Y]
[eco_iterm _73795_ Y] disconnect
remove_cell _73795_
add_cell write_slot_ready AOI21x1_ASAP7_75t_L [list \
    A1 $force A2 [driven_by _40879_ Y] B [driven_by _73632_ Y] Y $ready_next]
