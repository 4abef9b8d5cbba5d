set expander u_footprint/u_expander

# EPOCH
# Spare flops on the free clock beside the compare stage's valid.
set clear_n [driven_by _48375_ Y]
set flush_n [driven_by _44630_ Y]
set compare_valid "$expander/compare_valid\$_SDFF_PP0_"

set epoch_next0 [new_net stale_epoch_next0]
set epoch_next1 [new_net stale_epoch_next1]
set epoch_n0 [spare_register "$expander/epoch_q\[0\]\$_DFFE_PP_" $compare_valid $epoch_next0]
set epoch_n1 [spare_register "$expander/epoch_q\[1\]\$_DFFE_PP_" $compare_valid $epoch_next1]

set epoch0 [new_net stale_epoch0]
set epoch1 [new_net stale_epoch1]
spare_cell stale_epoch_true0 inv [list A $epoch_n0 Y $epoch0]
spare_cell stale_epoch_true1 inv [list A $epoch_n1 Y $epoch1]

set toggle0 [new_net stale_epoch_toggle0_out]
spare_cell stale_epoch_toggle0 xor2 [list A $epoch_n0 B $flush_n Y $toggle0]
spare_cell stale_epoch_clear0 and2 [list A $clear_n B $toggle0 Y $epoch_next0]
set carry [new_net stale_epoch_carry_out]
spare_cell stale_epoch_carry nor2 [list A $flush_n B $epoch_n0 Y $carry]

# The groups hold no XNOR2, so the upper bit toggles on the true epoch.
set toggle1 [new_net stale_epoch_toggle1_out]
spare_cell stale_epoch_toggle1 xor2 [list A $epoch1 B $carry Y $toggle1]
spare_cell stale_epoch_clear1 and2 [list A $clear_n B $toggle1 Y $epoch_next1]

# STAGE EPOCHS
set compare_n0 [spare_register "$expander/compare_epoch_q\[0\]\$_DFF_P_" $compare_valid $epoch0]
set compare_n1 [spare_register "$expander/compare_epoch_q\[1\]\$_DFF_P_" $compare_valid $epoch1]

set mask_base "$expander/mask_base_q\[6\]\$_DFFE_PP_"
set mask_next0 [new_net stale_mask_epoch_next0]
set mask_next1 [new_net stale_mask_epoch_next1]
set mask_n0 [spare_register "$expander/mask_epoch_q\[0\]\$_DFFE_PP_" $mask_base $mask_next0]
set mask_n1 [spare_register "$expander/mask_epoch_q\[1\]\$_DFFE_PP_" $mask_base $mask_next1]
set load [driven_by _52732_ Y]
set hold [driven_by $compare_valid QN]
spare_cell stale_mask_epoch_load0 aoi22 [list A1 $load A2 $compare_n0 B1 $hold B2 $mask_n0 Y $mask_next0]
spare_cell stale_mask_epoch_load1 aoi22 [list A1 $load A2 $compare_n1 B1 $hold B2 $mask_n1 Y $mask_next1]

set queue_valid "$expander/queue_valid_q\[0\]\$_DFF_P_"
set queue_n0 [spare_register "$expander/queue_epoch_q\[0\]\$_DFF_P_" $queue_valid $epoch0]
set queue_n1 [spare_register "$expander/queue_epoch_q\[1\]\$_DFF_P_" $queue_valid $epoch1]

# MASK STAGE CHECK
# The busy term (_54076_ C) goes to the register's own output first, so the
# repair buffer in front of the pending gates moves whole and the spare OR3
# drives it alone.
set mask_differs0 [new_net stale_mask_differs0_out]
set mask_differs1 [new_net stale_mask_differs1_out]
set mask_idle [new_net stale_mask_idle_out]
spare_cell stale_mask_differs0 xor2 [list A $mask_n0 B $epoch_n0 Y $mask_differs0]
spare_cell stale_mask_differs1 xor2 [list A $mask_n1 B $epoch_n1 Y $mask_differs1]
set mask_valid_n [driven_by "$expander/mask_valid_q\$_SDFF_PP0_" QN]
reconnect _54076_ C $mask_valid_n
move_loads $mask_valid_n $mask_idle {_54076_/C}
spare_cell stale_mask_idle or3 [list A $mask_valid_n B $mask_differs0 C $mask_differs1 Y $mask_idle]

# QUEUE CHECK
set queue_differs0 [new_net stale_queue_differs0_out]
set queue_differs1 [new_net stale_queue_differs1_out]
set stale [new_net stale_queue_out]
spare_cell stale_queue_differs0 xor2 [list A $queue_n0 B $epoch_n0 Y $queue_differs0]
spare_cell stale_queue_differs1 xor2 [list A $queue_n1 B $epoch_n1 Y $queue_differs1]
spare_cell stale_queue or2 [list A $queue_differs0 B $queue_differs1 Y $stale]

set empty [driven_by _54135_ Y]
set any [driven_by _48387_ Y]
set no_candidate [new_net stale_queue_no_candidate_out]
set candidate [new_net stale_queue_candidate_out]
move_loads $empty $no_candidate {}
move_loads $any $candidate {_54135_/A _74429_/A}
spare_cell stale_queue_no_candidate or2 [list A $empty B $stale Y $no_candidate]
spare_cell stale_queue_candidate nor2 [list A $empty B $stale Y $candidate]

set pick_pins {_47977_/A _47992_/B _47976_/A _47994_/B _47995_/C _47980_/A _47982_/A _47985_/B _47983_/A _47988_/C}
foreach slot {0 1 3} {
    set valid_n [driven_by "$expander/queue_valid_q\[$slot\]\$_DFF_P_" QN]
    set idle [new_net stale_queue_idle${slot}_out]
    move_loads $valid_n $idle $pick_pins
    spare_cell stale_queue_idle$slot or2 [list A $valid_n B $stale Y $idle]
}
set valid_n [driven_by "$expander/queue_valid_q\[2\]\$_DFF_P_" QN]
set current [new_net stale_queue_current2_out]
move_loads [driven_by _47982_ Y] $current {_47984_/A1 _47988_/A2 _48387_/A}
spare_cell stale_queue_current2 nor2 [list A $valid_n B $stale Y $current]
