set expander u_footprint/u_expander
set register SDFHx1_ASAP7_75t_L

# EPOCH
# The epoch registers sit on the free clock beside the compare stage's valid.
# _43772_ gives the inverted clear (reset or sweep) and _43699_ the inverted
# flush (packet valid of kind flush).
set clear_n [driven_by _43772_ Y]
set flush_n [driven_by _43699_ Y]
set compare_valid "$expander/compare_valid\$_SDFF_PP0_"

# The epoch feeds the queue check, which reaches the prefetch address
# registers through the queue pick, so its registers are the stronger size.
set epoch_register SDFHx2_ASAP7_75t_L
set epoch_next0 [new_net stale_epoch_next0]
set epoch_next1 [new_net stale_epoch_next1]
set epoch_n0 [add_register "$expander/epoch_q\[0\]\$_DFFE_PP_" $epoch_register $compare_valid $epoch_next0 stale_epoch_n0]
set epoch_n1 [add_register "$expander/epoch_q\[1\]\$_DFFE_PP_" $epoch_register $compare_valid $epoch_next1 stale_epoch_n1]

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
# stage's valid, as its base and vector do, and the queue loads every cycle.
set compare_n0 [add_register "$expander/compare_epoch_q\[0\]\$_DFF_P_" $register $compare_valid $epoch0 stale_compare_epoch_n0]
set compare_n1 [add_register "$expander/compare_epoch_q\[1\]\$_DFF_P_" $register $compare_valid $epoch1 stale_compare_epoch_n1]

set mask_base "$expander/mask_base_q\[6\]\$_DFFE_PP_"
set mask_next0 [new_net stale_mask_epoch_next0]
set mask_next1 [new_net stale_mask_epoch_next1]
set mask_n0 [add_register "$expander/mask_epoch_q\[0\]\$_DFFE_PP_" $register $mask_base $mask_next0 stale_mask_epoch_n0]
set mask_n1 [add_register "$expander/mask_epoch_q\[1\]\$_DFFE_PP_" $register $mask_base $mask_next1 stale_mask_epoch_n1]
set load [driven_by _54697_ Y]
set hold [driven_by $compare_valid QN]
add_cell stale_mask_epoch_load0 AOI22x1_ASAP7_75t_L [list A1 $load A2 $compare_n0 B1 $hold B2 $mask_n0 Y $mask_next0]
add_cell stale_mask_epoch_load1 AOI22x1_ASAP7_75t_L [list A1 $load A2 $compare_n1 B1 $hold B2 $mask_n1 Y $mask_next1]

set queue_valid "$expander/queue_valid_q\[0\]\$_DFF_P_"
set queue_n0 [add_register "$expander/queue_epoch_q\[0\]\$_DFF_P_" $register $queue_valid $epoch0 stale_queue_epoch_n0]
set queue_n1 [add_register "$expander/queue_epoch_q\[1\]\$_DFF_P_" $register $queue_valid $epoch1 stale_queue_epoch_n1]

# MASK STAGE CHECK
# Every logic load of the mask stage's valid takes the valid of a current
# expansion, but for _54229_, the unit clock enable's busy term, which keeps
# the raw valid.
set mask_differs0 [new_net stale_mask_differs0_out]
set mask_differs1 [new_net stale_mask_differs1_out]
set mask_idle [new_net stale_mask_idle_out]
add_cell stale_mask_differs0 XOR2x1_ASAP7_75t_L [list A $mask_n0 B $epoch_n0 Y $mask_differs0]
add_cell stale_mask_differs1 XOR2x1_ASAP7_75t_L [list A $mask_n1 B $epoch_n1 Y $mask_differs1]
set mask_valid_n [driven_by "$expander/mask_valid_q\$_SDFF_PP0_" QN]
move_loads $mask_valid_n $mask_idle {_54229_/C}
add_cell stale_mask_idle OR3x1_ASAP7_75t_L [list A $mask_valid_n B $mask_differs0 C $mask_differs1 Y $mask_idle]

# QUEUE CHECK
# A stale queue is empty to every logic load of its valid bits, but for the
# busy term of the unit clock enable. That term is the AND of all four
# inverted valids (_53113_, _53287_), whose output also leads to the request
# selection (_53114_ A3, and through _53288_ to _53410_ B), so those two
# inputs take the current queue too.
set queue_differs0 [new_net stale_queue_differs0_out]
set queue_differs1 [new_net stale_queue_differs1_out]
set stale [new_net stale_queue_out]
add_cell stale_queue_differs0 XOR2x1_ASAP7_75t_L [list A $queue_n0 B $epoch_n0 Y $queue_differs0]
add_cell stale_queue_differs1 XOR2x1_ASAP7_75t_L [list A $queue_n1 B $epoch_n1 Y $queue_differs1]
add_cell stale_queue OR2x2_ASAP7_75t_L [list A $queue_differs0 B $queue_differs1 Y $stale]

set busy_inputs {_53113_/A _53113_/B _53287_/A _53287_/B}
for {set slot 0} {$slot < 4} {incr slot} {
    set valid_n [driven_by "$expander/queue_valid_q\[$slot\]\$_DFF_P_" QN]
    set empty [new_net stale_queue_empty${slot}_out]
    move_loads $valid_n $empty $busy_inputs
    add_cell stale_queue_empty$slot OR2x2_ASAP7_75t_L [list A $valid_n B $stale Y $empty]
}

set low_pair [new_net stale_queue_low_pair_out]
move_loads [driven_by _53113_ Y] $low_pair {_53287_/C}
add_cell stale_queue_low_pair OR2x2_ASAP7_75t_L [list A [driven_by _53113_ Y] B $stale Y $low_pair]
set occupied [new_net stale_queue_occupied_out]
move_loads [driven_by _53288_ Y] $occupied {_53289_/B}
add_cell stale_queue_occupied NOR2x1_ASAP7_75t_L [list A [driven_by _53287_ Y] B $stale Y $occupied]
remove_idle_buffers
