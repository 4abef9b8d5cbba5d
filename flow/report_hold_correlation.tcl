source flow/read_corners.tcl
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1

# Hold slack of every endpoint within the window, in ps, at one corner.
proc endpoint_slacks {corner window} {
    set slacks {}
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $window]
    foreach path $paths {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# Both extractions are read for each corner in turn, the flow's first, and
# the constraints again after each, because port delays count from the
# clock arrivals that the parasitics give.
set window $::env(CORRELATION_WINDOW)
set output [open $::env(CORRELATION_REPORT) w]
puts $output "database $::env(CORRELATION_DB)"
puts $output "flow parasitics $::env(CORRELATION_FLOW_SPEF_DIR), sign-off parasitics $::env(CORRELATION_SIGNOFF_SPEF_DIR)"
puts $output ""
puts $output "HOLD SLACK CORRELATION (endpoints within $window ps of the worst flow hold slack; difference: flow minus sign-off)"
puts $output [format "%-6s %9s %9s %9s %9s %9s %9s %9s" corner endpoints flow_worst signoff_worst mean p99 max min]
foreach {corner signoff_corner} {slow SS fast FF} {
    set flow_spef $::env(CORRELATION_FLOW_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
    set signoff_spef $::env(CORRELATION_SIGNOFF_SPEF_DIR)/$signoff_corner.spef
    foreach spef [list $flow_spef $signoff_spef] {
        if {![file exists $spef]} {
            error "no parasitics $spef"
        }
    }
    read_spef -corner $corner $flow_spef
    read_sdc $::env(SDC_FILE)
    set worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner] 0] slack]
    set flow [endpoint_slacks $corner [expr {$worst + $window}]]
    read_spef -corner $corner $signoff_spef
    read_sdc $::env(SDC_FILE)
    set signoff [endpoint_slacks $corner [expr {$worst + $window + 20}]]
    if {[dict size $flow] == 0} {
        error "no hold endpoint at $corner"
    }
    set differences {}
    dict for {pin slack} $flow {
        if {![dict exists $signoff $pin]} {
            error "$pin has $slack ps in the flow and 20 ps more at sign-off"
        }
        lappend differences [expr {$slack - [dict get $signoff $pin]}]
    }
    set count [llength $differences]
    set sorted [lsort -real $differences]
    puts $output [format "%-6s %9d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $corner $count \
        [tcl::mathfunc::min {*}[dict values $flow]] [tcl::mathfunc::min {*}[dict values $signoff]] \
        [expr {[tcl::mathop::+ {*}$differences] / $count}] [lindex $sorted [expr {int(0.99 * ($count - 1))}]] \
        [lindex $sorted end] [lindex $sorted 0]]
}
close $output
