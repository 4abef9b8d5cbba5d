# The first flop of chain 0 moved to the head of chain 1, so chain 1 is two
# flops longer than chain 0.
set block [ord::get_db_block]
set heads {}
set record [open $::env(CHAINS_FILE)]
foreach line [split [read $record] \n] {
    lassign $line chain position name
    if {$chain in {0 1} && $position in {0 1}} {
        dict set heads $chain,$position $name
    }
}
close $record
set first [$block findInst [dict get $heads 0,0]]
set second [$block findInst [dict get $heads 0,1]]
set other [$block findInst [dict get $heads 1,0]]
set chain0_in [[$first findITerm SI] getNet]
set chain1_in [[$other findITerm SI] getNet]
set first_out [[$second findITerm SI] getNet]
foreach flop [list $first $second $other] {
    [$flop findITerm SI] disconnect
}
[$second findITerm SI] connect $chain0_in
[$first findITerm SI] connect $chain1_in
[$other findITerm SI] connect $first_out
