# WRITE-BACK DROP AT FIVE
# The spare kinds hold no AO31, so the layout patch's gate is built as five or
# more (the AND2 of both sums low, and the AOI21 with _44898_ and _44897_) and
# an inverter, which takes every load of _44898_ as the gate does there.
set below_five [new_net write_slot_five_out]
move_loads [driven_by _44898_ Y] $below_five {}
set sums_low [new_net write_slot_sums_low_out]
spare_cell write_slot_sums_low and2 [list A [driven_by _44894_ SN] B [driven_by _44896_ SN] Y $sums_low]
set five [new_net write_slot_five_or_more]
spare_cell write_slot_five aoi21 [list A1 [driven_by _44898_ Y] A2 $sums_low B [driven_by _44897_ Y] Y $five]
spare_cell write_slot_below_five inv [list A $five Y $below_five]

# FORCED SLOT
# The layout patch's picks and AO31 in spare kinds. The carry _44889_ CON and
# _45093_ sit by the update queue's count, far from the rest of the cone, and
# their nets are on the base's setup paths, which a metal-only change cannot
# buffer. The picks therefore take their local complements (_45095_ and
# _45094_), and a spare inverter turns _45095_ back into the carry. The pick
# by _45093_ comes out inverted from an AOI21 behind a NOR2, the AO31 becomes
# the AND2 of _50210_ and _50207_ and an AOI21 that gives six or more, and a
# last AOI21 takes the fetch handshake and the blocked term (_50187_).
set unblocked [driven_by _50188_ Y]
set ready_next [new_net write_slot_ready_next]
move_loads $unblocked $ready_next {_50212_/A1 _50212_/B1 _74416_/B _74420_/B}

set no_carry [driven_by _45095_ Y]
set writeback_n [driven_by _45094_ Y]
set carry [new_net write_slot_carry_out]
spare_cell write_slot_carry inv [list A $no_carry Y $carry]
set by_carry_n [new_net write_slot_pick_carry_n]
spare_cell write_slot_pick_carry aoi22 [list \
    A1 $carry A2 [driven_by _45960_ Y] B1 $no_carry B2 [driven_by _45957_ Y] Y $by_carry_n]
set with_writeback [new_net write_slot_with_writeback_out]
spare_cell write_slot_with_writeback nor2 [list A $writeback_n B $by_carry_n Y $with_writeback]
set picked_n [new_net write_slot_pick_writeback_n]
spare_cell write_slot_pick_writeback aoi21 [list A1 $writeback_n A2 [driven_by _45916_ Y] B $with_writeback Y $picked_n]
set picked [new_net write_slot_pick_out]
spare_cell write_slot_pick inv [list A $picked_n Y $picked]

set low [new_net write_slot_low_out]
spare_cell write_slot_low and2 [list A [driven_by _50210_ Y] B [driven_by _50207_ Y] Y $low]
set six [new_net write_slot_six_or_more]
spare_cell write_slot_six aoi21 [list A1 $low A2 $picked B [driven_by _50211_ Y] Y $six]

set accept [new_net write_slot_accept_out]
spare_cell write_slot_accept and2 [list A [port_input fetch_req_valid] B [driven_by _41200_ Y] Y $accept]
spare_cell write_slot_ready aoi21 [list A1 $accept A2 $six B [driven_by _50187_ Y] Y $ready_next]
