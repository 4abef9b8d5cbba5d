# WRITE-BACK DROP AT FIVE
# The spare kinds hold no AO31, so the layout patch's gate is built as five or
# more (the AND2 of both sums low, and the AOI21 with _46296_ and _46295_) and
# an inverter, which takes every load of _46296_ as the gate does there.
set below_five [new_net write_slot_five_out]
move_loads [driven_by _46296_ Y] $below_five {}
set sums_low [new_net write_slot_sums_low_out]
spare_cell write_slot_sums_low and2 [list A [driven_by _46291_ SN] B [driven_by _46293_ SN] Y $sums_low]
set five [new_net write_slot_five_or_more]
spare_cell write_slot_five aoi21 [list A1 [driven_by _46296_ Y] A2 $sums_low B [driven_by _46295_ Y] Y $five]
spare_cell write_slot_below_five inv [list A $five Y $below_five]

# FORCED SLOT
# Six or more at the end of the cycle is _73674_, ahead of the inverter that
# gives the back end its room, and the blocked term is _73497_. The ready's
# next state is one AOI21 of the fetch handshake with them.
set unblocked [driven_by _73656_ Y]
set ready_next [new_net write_slot_ready_next]
move_loads $unblocked $ready_next {_73659_/D _73676_/A1 _73676_/B1}

set accept [new_net write_slot_accept_out]
spare_cell write_slot_accept and2 [list A [port_input fetch_req_valid] B [driven_by _40828_ Y] Y $accept]
spare_cell write_slot_ready aoi21 [list A1 $accept A2 [driven_by _73674_ Y] B [driven_by _73497_ Y] Y $ready_next]
