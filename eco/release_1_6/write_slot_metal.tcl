# WRITE-BACK DROP AT FIVE
# Five or more is the final carry with any of the three sums (see the
# layout patch). The spare OR3 takes the drop from _44807_, which stays in
# place with its output open.
set five [new_net write_slot_five_out]
spare_cell write_slot_five or3 [list \
    A [driven_by _44806_ SN] B [driven_by _44801_ SN] C [driven_by _44804_ SN] Y $five]
move_loads [driven_by _44807_ Y] $five {}
release_cell _44807_

# FORCED SLOT
set force [new_net write_slot_force_out]
spare_cell write_slot_force and2 [list A [port_input fetch_req_valid] B [driven_by _73792_ Y] Y $force]

set ready_next [driven_by _73795_ Y]
release_cell _73795_
spare_cell write_slot_ready aoi21 [list A1 $force A2 [driven_by _40879_ Y] B [driven_by _73632_ Y] Y $ready_next]
