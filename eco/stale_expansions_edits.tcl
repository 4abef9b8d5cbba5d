set expander u_footprint/u_expander
set register SDFHx1_ASAP7_75t_L

# EPOCH
# The epoch registers sit on the free clock beside the compare stage's valid.
# _47986_ gives the inverted clear (reset or sweep) and _41812_ the inverted
# flush (packet valid of kind flush).
set clear_n [driven_by _47986_ Y]
set flush_n [driven_by _41812_ Y]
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
# stage's valid (_54356_, true polarity), as its base and vector do, and the
# queue loads every cycle.
set compare_n0 [add_register "$expander/compare_epoch_q\[0\]\$_DFF_P_" $register $compare_valid $epoch0 stale_compare_epoch_n0]
set compare_n1 [add_register "$expander/compare_epoch_q\[1\]\$_DFF_P_" $register $compare_valid $epoch1 stale_compare_epoch_n1]

set mask_base "$expander/mask_base_q\[6\]\$_DFFE_PP_"
set mask_next0 [new_net stale_mask_epoch_next0]
set mask_next1 [new_net stale_mask_epoch_next1]
set mask_n0 [add_register "$expander/mask_epoch_q\[0\]\$_DFFE_PP_" $register $mask_base $mask_next0 stale_mask_epoch_n0]
set mask_n1 [add_register "$expander/mask_epoch_q\[1\]\$_DFFE_PP_" $register $mask_base $mask_next1 stale_mask_epoch_n1]
set load [driven_by _54356_ Y]
set hold [driven_by $compare_valid QN]
add_cell stale_mask_epoch_load0 AOI22x1_ASAP7_75t_L [list A1 $load A2 $compare_n0 B1 $hold B2 $mask_n0 Y $mask_next0]
add_cell stale_mask_epoch_load1 AOI22x1_ASAP7_75t_L [list A1 $load A2 $compare_n1 B1 $hold B2 $mask_n1 Y $mask_next1]

set queue_valid "$expander/queue_valid_q\[0\]\$_DFF_P_"
set queue_n0 [add_register "$expander/queue_epoch_q\[0\]\$_DFF_P_" $register $queue_valid $epoch0 stale_queue_epoch_n0]
set queue_n1 [add_register "$expander/queue_epoch_q\[1\]\$_DFF_P_" $register $queue_valid $epoch1 stale_queue_epoch_n1]

# MASK STAGE CHECK
# Every logic load of the mask stage's valid takes the valid of a current
# expansion, but for _73682_ C, the unit clock enable's busy term, which
# keeps the raw valid. That pin first goes to the register's own output, so
# a repair buffer in front of the pending gates moves whole and the OR3
# drives it alone.
set mask_differs0 [new_net stale_mask_differs0_out]
set mask_differs1 [new_net stale_mask_differs1_out]
set mask_idle [new_net stale_mask_idle_out]
add_cell stale_mask_differs0 XOR2x1_ASAP7_75t_L [list A $mask_n0 B $epoch_n0 Y $mask_differs0]
add_cell stale_mask_differs1 XOR2x1_ASAP7_75t_L [list A $mask_n1 B $epoch_n1 Y $mask_differs1]
set mask_valid_n [driven_by "$expander/mask_valid_q\$_SDFF_PP0_" QN]
reconnect _73682_ C $mask_valid_n
move_loads $mask_valid_n $mask_idle {_73682_/C}
add_cell stale_mask_idle OR3x1_ASAP7_75t_L [list A $mask_valid_n B $mask_differs0 C $mask_differs1 Y $mask_idle]

# QUEUE CHECK
# The oldest-first pick keeps the raw valid bits, as in the RTL, and every
# other load of a valid bit takes the check. The pick is the cone of the
# valid and started bits alone (_52141_ to _52162_, _53643_, _53644_ and the
# empty term _53198_), and the pins below are its inputs. Gating the valid
# bits ahead of the pick left -27 ps on the queue's base registers.
set queue_differs0 [new_net stale_queue_differs0_out]
set queue_differs1 [new_net stale_queue_differs1_out]
set stale [new_net stale_queue_out]
add_cell stale_queue_differs0 XOR2x1_ASAP7_75t_L [list A $queue_n0 B $epoch_n0 Y $queue_differs0]
add_cell stale_queue_differs1 XOR2x1_ASAP7_75t_L [list A $queue_n1 B $epoch_n1 Y $queue_differs1]
add_cell stale_queue OR2x2_ASAP7_75t_L [list A $queue_differs0 B $queue_differs1 Y $stale]

# The empty term feeds the request selection, and the busy term of the unit
# clock enable (_73683_ A) keeps the raw term.
set empty [driven_by _53198_ Y]
set no_candidate [new_net stale_queue_no_candidate_out]
move_loads $empty $no_candidate {_73683_/A}
add_cell stale_queue_no_candidate OR2x2_ASAP7_75t_L [list A $empty B $stale Y $no_candidate]

# Slot 3 reaches the keep logic from the register's inverted output, which
# takes an inverted current valid, and every slot reaches it through the
# inverter that gives its true valid (_52141_, _52142_, _52146_, _52153_),
# which takes a current valid.
set pick_pins {_52161_/B _52158_/C _52159_/C1 _52150_/D _52151_/B _52154_/A _52155_/A \
    _52149_/B1 _52153_/A _53198_/A}
set valid_n [driven_by "$expander/queue_valid_q\[3\]\$_DFF_P_" QN]
set idle [new_net stale_queue_idle3_out]
move_loads $valid_n $idle $pick_pins
add_cell stale_queue_idle3 OR2x2_ASAP7_75t_L [list A $valid_n B $stale Y $idle]
foreach {slot inverter} {0 _52141_ 1 _52142_ 2 _52146_ 3 _52153_} {
    set valid_n [driven_by "$expander/queue_valid_q\[$slot\]\$_DFF_P_" QN]
    set current [new_net stale_queue_current${slot}_out]
    move_loads [driven_by $inverter Y] $current $pick_pins
    add_cell stale_queue_current$slot NOR2x1_ASAP7_75t_L [list A $valid_n B $stale Y $current]
}
