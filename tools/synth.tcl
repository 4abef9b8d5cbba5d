set out_dir $::env(SYNTH_OUT)
set top $::env(DESIGN_NAME)

set_thread_count $::env(NUM_CORES)
set_flatten_separator /

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# DESIGN RULES
# Registers keep their names, polarity and count so that the register
# checks of sign-off and the equivalence proof pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
read_rtl -top $top -arrays bits -parameter FILTER_ENTRIES=$::env(FILTER_ENTRIES) {*}$::env(RTL_FILES)
link_design $top

# REGISTER NAMES
# Sign-off reads the RTL with Yosys and slang, which counts the bits of each
# word of an unpacked array from 0 and keeps the words apart, so bit 6 of
# entry_base_q[1] is named entry_base_q[1][0]. With the default names the
# register pairing took each bit of the [45:6] arrays for the one six places
# above it. -arrays bits alone also joins words that only constant indexes
# reach, so every register bit of the reference is listed to keep them apart.
write_reference $out_dir/reference.v
set ranges [dict create]
set register_names {}
set in_register 0
set reference [open $out_dir/reference.v]
while {[gets $reference line] >= 0} {
    if {[regexp {^\s*wire\s+\[(\d+):(\d+)\]\s+\\?([^ ;]+)} $line -> left right wire]} {
        dict set ranges $wire [list [expr {min($left, $right)}] [expr {max($left, $right)}]]
    } elseif {[regexp {^\s*\\\$[a-z]*dff[a-z]*\s} $line]} {
        set in_register 1
    } elseif {$in_register && [regexp {\.Q\(\\?([^ )]+)} $line -> wire]} {
        set name [string map {. /} $wire]
        if {[dict exists $ranges $wire]} {
            lassign [dict get $ranges $wire] low high
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend register_names "$name\[$bit\]"
            }
        } else {
            lappend register_names $name
        }
        set in_register 0
    }
}
close $reference
set names_file [open $out_dir/register_names.txt w]
puts $names_file [join [lsort $register_names] \n]
close $names_file
set_register_policy -like $out_dir/register_names.txt keep

# The unit and port gates are enabled straight from single flops and some
# sit on always-enabled paths after constant folding, so keep every one.
foreach gate $::env(CLOCK_GATE_INSTANCES) {
    set_dont_touch [get_cells $gate/u_icg]
}

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt

# VT MIX
set cell_count [llength [get_cells *]]
set slvt_count [llength [get_cells -filter "ref_name =~ *_SL" *]]
set register_count [llength [all_registers -cells]]
set slvt_percent [expr {100.0 * $slvt_count / $cell_count}]
set summary [open $out_dir/report.txt w]
puts $summary "cells $cell_count"
puts $summary "registers $register_count"
set area_file [open $out_dir/area.txt]
puts $summary [string trim [read $area_file]]
close $area_file
puts $summary [format "slvt_percent %.1f" $slvt_percent]
close $summary
if {$slvt_percent > $::env(SLVT_MAX_PERCENT)} {
    error [format "SLVT cells are %.1f%% of the netlist, over %s%%" $slvt_percent $::env(SLVT_MAX_PERCENT)]
}
