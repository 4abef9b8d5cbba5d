set reports $::env(STAGE_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

# SETUP
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold_endpoints.txt

# ARRAY PINS
# The access cycle must keep its slack on every SRAM address and enable pin,
# and the read cycle at the register that takes the read data.
set array_inputs [get_pins -hierarchical {*/u_macro/addr_in* */u_macro/ce_in */u_macro/we_in}]
set array_slack 1e9
set array_worst ""
foreach pin $array_inputs {
    set slack [get_property $pin slack_max]
    if {$slack < $array_slack} {
        set array_slack $slack
        set array_worst [get_full_name $pin]
    }
}
report_checks -path_delay max -to $array_worst -fields {slew cap fanout} -digits 1 > $reports/array_input_path.txt

set read_data [get_pins -hierarchical */u_macro/rd_out*]
report_checks -path_delay max -through $read_data -group_path_count 5 -format end > $reports/read_cycle_endpoints.txt
report_checks -path_delay max -through $read_data -fields {slew cap fanout} -digits 1 > $reports/read_cycle_path.txt
set read_slack 1e9
foreach pin $read_data {
    set slack [get_property $pin slack_max]
    if {$slack < $read_slack} {
        set read_slack $slack
    }
}

# DESIGN RULES
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt

# AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] ne $::env(TAP_CELL_NAME)} {
            incr cell_count
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# CONGESTION
# A global route of the placed cells shows where channels and the north band
# run short of tracks. It is not saved with the placement.
sta::redirect_file_begin $reports/global_route.txt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
sta::redirect_file_end
set route_file [open $reports/global_route.txt]
set route_text [read $route_file]
close $route_file
set overflow -1
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_text -> overflow

# SUMMARY
set metrics [open $::env(STAGE_DIR)/metrics.txt w]
puts $metrics [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $metrics [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $metrics [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $metrics [format "array_input_slack_ps %.1f" $array_slack]
puts $metrics "array_input_worst_pin $array_worst"
puts $metrics [format "read_cycle_slack_ps %.1f" $read_slack]
puts $metrics "global_route_overflow $overflow"
puts $metrics "cells $cell_count"
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $metrics
