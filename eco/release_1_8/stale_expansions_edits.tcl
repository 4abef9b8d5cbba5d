set expander u_footprint/u_expander
set register SDFHx1_ASAP7_75t_L

# EPOCH
# The epoch registers sit on the free clock beside the compare stage's valid.
# _48375_ gives the inverted clear (reset or sweep) and _44630_ the inverted
# flush (packet valid of kind flush).
set clear_n [driven_by _48375_ Y]
set flush_n [driven_by _44630_ Y]
set compare_valid "$expander/compare_valid\$_SDFF_PP0_"

set epoch_next0 [new_net stale_epoch_next0]
set epoch_next1 [new_net stale_epoch_next1]
set epoch_n0 [add_register "$expander/epoch_q\[0\]\$_DFFE_PP_" $register $compare_valid $epoch_next0 stale_epoch_n0]
set epoch_n1 [add_register "$expander/epoch_q\[1\]\$_DFFE_PP_" $register $compare_valid $epoch_next1 stale_epoch_n1]

set toggle0 [new_net stale_epoch_toggle0_out]
add_cell stale_epoch_toggle0 XOR2x1_ASAP7_75t_L [list A $epoch_n0 B $flush_n Y $toggle0]
add_cell stale_epoch_clear0 AND2x2_ASAP7_75t_L [list A $clear_n B $toggle0 Y $epoch_next0]
set carry [new_net stale_epoch_carry_out]
add_cell stale_epoch_carry NOR2x1_ASAP7_75t_L [list A $flush_n B $epoch_n0 Y $carry]
set toggle1 [new_net stale_epoch_toggle1_out]
add_cell stale_epoch_toggle1 XNOR2x1_ASAP7_75t_L [list A $epoch_n1 B $carry Y $toggle1]
add_cell stale_epoch_clear1 AND2x2_ASAP7_75t_L [list A $clear_n B $toggle1 Y $epoch_next1]

set epoch0 [new_net stale_epoch0]
set epoch1 [new_net stale_epoch1]
add_cell stale_epoch_true0 INVx1_ASAP7_75t_L [list A $epoch_n0 Y $epoch0]
add_cell stale_epoch_true1 INVx1_ASAP7_75t_L [list A $epoch_n1 Y $epoch1]

# STAGE EPOCHS
# The compare stage loads every cycle. The mask stage loads with the compare
# stage's valid (_52732_, true polarity), as its base and vector do, and the
# queue loads every cycle.
set compare_n0 [add_register "$expander/compare_epoch_q\[0\]\$_DFF_P_" $register $compare_valid $epoch0 stale_compare_epoch_n0]
set compare_n1 [add_register "$expander/compare_epoch_q\[1\]\$_DFF_P_" $register $compare_valid $epoch1 stale_compare_epoch_n1]

set mask_base "$expander/mask_base_q\[6\]\$_DFFE_PP_"
set mask_next0 [new_net stale_mask_epoch_next0]
set mask_next1 [new_net stale_mask_epoch_next1]
set mask_n0 [add_register "$expander/mask_epoch_q\[0\]\$_DFFE_PP_" $register $mask_base $mask_next0 stale_mask_epoch_n0]
set mask_n1 [add_register "$expander/mask_epoch_q\[1\]\$_DFFE_PP_" $register $mask_base $mask_next1 stale_mask_epoch_n1]
set load [driven_by _52732_ Y]
set hold [driven_by $compare_valid QN]
add_cell stale_mask_epoch_load0 AOI22x1_ASAP7_75t_L [list A1 $load A2 $compare_n0 B1 $hold B2 $mask_n0 Y $mask_next0]
add_cell stale_mask_epoch_load1 AOI22x1_ASAP7_75t_L [list A1 $load A2 $compare_n1 B1 $hold B2 $mask_n1 Y $mask_next1]

set queue_valid "$expander/queue_valid_q\[0\]\$_DFF_P_"
set queue_n0 [add_register "$expander/queue_epoch_q\[0\]\$_DFF_P_" $register $queue_valid $epoch0 stale_queue_epoch_n0]
set queue_n1 [add_register "$expander/queue_epoch_q\[1\]\$_DFF_P_" $register $queue_valid $epoch1 stale_queue_epoch_n1]

# MASK STAGE CHECK
# Every logic load of the mask stage's valid takes the valid of a current
# expansion, but for _54076_ C, the unit clock enable's busy term, which
# keeps the raw valid. That pin first goes to the register's own output, so
# a repair buffer in front of the pending gates moves whole and the OR3
# drives it alone.
set mask_differs0 [new_net stale_mask_differs0_out]
set mask_differs1 [new_net stale_mask_differs1_out]
set mask_idle [new_net stale_mask_idle_out]
add_cell stale_mask_differs0 XOR2x1_ASAP7_75t_L [list A $mask_n0 B $epoch_n0 Y $mask_differs0]
add_cell stale_mask_differs1 XOR2x1_ASAP7_75t_L [list A $mask_n1 B $epoch_n1 Y $mask_differs1]
set mask_valid_n [driven_by "$expander/mask_valid_q\$_SDFF_PP0_" QN]
reconnect _54076_ C $mask_valid_n
move_loads $mask_valid_n $mask_idle {_54076_/C}
add_cell stale_mask_idle OR3x1_ASAP7_75t_L [list A $mask_valid_n B $mask_differs0 C $mask_differs1 Y $mask_idle]

# QUEUE CHECK
# The oldest-first pick keeps the raw valid bits, as in the RTL, and every
# other load of a valid bit takes the check. The pick is the cone of the
# valid and started bits alone, and the pins below are its inputs. Gating the
# valid bits ahead of the pick left -27 ps on the queue's base registers.
set queue_differs0 [new_net stale_queue_differs0_out]
set queue_differs1 [new_net stale_queue_differs1_out]
set stale [new_net stale_queue_out]
add_cell stale_queue_differs0 XOR2x1_ASAP7_75t_L [list A $queue_n0 B $epoch_n0 Y $queue_differs0]
add_cell stale_queue_differs1 XOR2x1_ASAP7_75t_L [list A $queue_n1 B $epoch_n1 Y $queue_differs1]
add_cell stale_queue OR2x2_ASAP7_75t_L [list A $queue_differs0 B $queue_differs1 Y $stale]

# The queue's empty term (_54135_) and its complement (_48387_) feed the
# request selection. _48387_ also feeds the busy term of the unit clock
# enable (_74429_ A), which keeps the raw term, and the empty term itself.
set empty [driven_by _54135_ Y]
set any [driven_by _48387_ Y]
set no_candidate [new_net stale_queue_no_candidate_out]
set candidate [new_net stale_queue_candidate_out]
move_loads $empty $no_candidate {}
move_loads $any $candidate {_54135_/A _74429_/A}
add_cell stale_queue_no_candidate OR2x2_ASAP7_75t_L [list A $empty B $stale Y $no_candidate]
add_cell stale_queue_candidate NOR2x1_ASAP7_75t_L [list A $empty B $stale Y $candidate]

# Slots 0, 1 and 3 reach the keep logic from the register's inverted output
# and take an inverted current valid. Slot 2 reaches it from the inverter
# _47982_ and takes a true one.
set pick_pins {_47977_/A _47992_/B _47976_/A _47994_/B _47995_/C _47980_/A _47982_/A _47985_/B _47983_/A _47988_/C}
foreach slot {0 1 3} {
    set valid_n [driven_by "$expander/queue_valid_q\[$slot\]\$_DFF_P_" QN]
    set idle [new_net stale_queue_idle${slot}_out]
    move_loads $valid_n $idle $pick_pins
    add_cell stale_queue_idle$slot OR2x2_ASAP7_75t_L [list A $valid_n B $stale Y $idle]
}
set valid_n [driven_by "$expander/queue_valid_q\[2\]\$_DFF_P_" QN]
set current [new_net stale_queue_current2_out]
move_loads [driven_by _47982_ Y] $current {_47984_/A1 _47988_/A2 _48387_/A}
add_cell stale_queue_current2 NOR2x1_ASAP7_75t_L [list A $valid_n B $stale Y $current]
