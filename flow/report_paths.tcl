source flow/read_corners.tcl
read_db $::env(FINAL_DB)

# A routed layout is read with its extracted parasitics and built tree, a
# placed one with wires estimated from placement and an ideal clock.
if {$::env(SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
} else {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
}

# WORST PATH TO EACH ENDPOINT
# One line per endpoint: slack, start point and end point, for the worst
# setup paths at the slow corner and the worst hold paths at the fast one.
set output [open $::env(PATHS_FILE) w]
foreach {check corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count $::env(PATHS_COUNT) \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $output [format "%s %s %.1f %s %s" $check $corner [get_property $path slack] $start $end]
    }
}
close $output
puts "report_paths: wrote $::env(PATHS_FILE)"
