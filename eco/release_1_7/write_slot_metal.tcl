# WRITE-BACK DROP AT FIVE
# The spare kinds hold no AO31, so the layout patch's gate is built as five or
# more (the AND2 of both sums low, and the AOI21 with _45275_ and _45274_) and
# an inverter, which takes every load of _45275_ as the gate does there.
set below_five [new_net write_slot_five_out]
move_loads [driven_by _45275_ Y] $below_five {}
set sums_low [new_net write_slot_sums_low_out]
spare_cell write_slot_sums_low and2 [list A [driven_by _45271_ SN] B [driven_by _45273_ SN] Y $sums_low]
set five [new_net write_slot_five_or_more]
spare_cell write_slot_five aoi21 [list A1 [driven_by _45275_ Y] A2 $sums_low B [driven_by _45274_ Y] Y $five]
spare_cell write_slot_below_five inv [list A $five Y $below_five]

# FORCED SLOT
# The layout patch's OA21 as an OR2 of no accepted lookup (_73623_) and room
# below six (_73644_), and an AND2 with the unblocked term (_73626_).
set ready_next [new_net write_slot_ready_next]
move_loads [driven_by _73626_ Y] $ready_next {_73649_/B}
set allowed [new_net write_slot_allowed_out]
spare_cell write_slot_allowed or2 [list A [driven_by _73623_ Y] B [driven_by _73644_ Y] Y $allowed]
spare_cell write_slot_ready and2 [list A $allowed B [driven_by _73626_ Y] Y $ready_next]
