set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set corners {slow fast}

proc corner_slack {side corner} {
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
    set text [sta::redirect_string_end]
    set worst 1e9
    foreach {line slack} [regexp -all -inline -line {(-?[\d.]+)\s+\((?:MET|VIOLATED)\)$} $text] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Midway between early and late arrival of a rising clock at each pin, as the
# port budgets count it.
proc clock_arrivals {pins corner} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# SINKS
set register_clocks {}
set sram_clocks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} {
        lappend sram_clocks $pin
    } elseif {![string match ICG* [get_property $cell ref_name]]} {
        lappend register_clocks $pin
    }
}

# PORT REGISTERS
set clock_pin_of {}
foreach pin $register_clocks {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_.*)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_.*$}]
set port_registers {}
foreach pin [get_fanout -from [get_ports $data_inputs] -endpoints_only] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of $name]} {
        dict set port_registers $name [dict get $clock_pin_of $name]
    }
}
foreach pin [get_fanin -to [get_ports $data_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pin_of $name]} {
            dict set port_registers $name $pin
        }
    }
}

# INTENDED OFFSET
# The port gates' registers are clocked ahead of the mean on purpose, so the
# tree's own spread is also read without them.
set offset_registers {}
foreach gate $::env(CLOCK_GATES_PORT) {
    set pending [list [[[[ord::get_db_block] findInst $gate/u_icg] findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                dict set offset_registers [string map {\\ ""} [[$iterm getInst] getName]] 1
            }
        }
    }
}

# CLOCK TREE
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt

set summary {}
foreach corner $corners {
    set arrivals [clock_arrivals $register_clocks $corner]
    set values [dict values $arrivals]
    set mean [mean_of $values]
    dict set summary clock_mean_${corner}_ps [format %.1f $mean]
    dict set summary clock_spread_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    set tree_values {}
    dict for {pin arrival} $arrivals {
        if {![dict exists $offset_registers [file dirname $pin]]} {
            lappend tree_values $arrival
        }
    }
    dict set summary clock_spread_tree_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$tree_values] - [tcl::mathfunc::min {*}$tree_values]}]]
    dict set summary offset_registers [dict size $offset_registers]

    set port_off 0.0
    set port_worst ""
    foreach {name pin} $port_registers {
        set off [expr {abs([dict get $arrivals [get_full_name $pin]] - $mean)}]
        if {$off > $port_off} {
            set port_off $off
            set port_worst $name
        }
    }
    dict set summary port_skew_${corner}_ps [format %.1f $port_off]
    dict set summary port_skew_${corner}_worst $port_worst

    # SRAM lead over the registers that drive each macro's inputs
    set table [open $reports/sram_clock_$corner.txt w]
    puts $table [format "%-28s %10s %10s %10s" macro clock_ps launch_ps lead_ps]
    set leads {}
    foreach pin $sram_clocks {
        set cell [get_cells -of_objects $pin]
        set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
        set launch {}
        foreach start [get_fanin -to $inputs -startpoints_only] {
            if {[get_property $start is_register_clock] && [dict exists $arrivals [get_full_name $start]]} {
                lappend launch [dict get $arrivals [get_full_name $start]]
            }
        }
        set sram_arrival [dict values [clock_arrivals [list $pin] $corner]]
        set launch_mean [mean_of $launch]
        lappend leads [expr {$launch_mean - $sram_arrival}]
        puts $table [format "%-28s %10.1f %10.1f %10.1f" [get_full_name $cell] $sram_arrival $launch_mean \
            [expr {$launch_mean - $sram_arrival}]]
    }
    close $table
    dict set summary sram_lead_min_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$leads]]
    dict set summary sram_lead_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$leads]]

    # TIMING
    dict set summary setup_wns_${corner}_ps [format %.1f [corner_slack max $corner]]
    dict set summary hold_wns_${corner}_ps [format %.1f [corner_slack min $corner]]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/setup_paths_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/hold_paths_$corner.txt
}
dict set summary setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
dict set summary hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
dict set summary port_registers [dict size $port_registers]

# ARRAY PINS
# The access cycle keeps its slack on every SRAM address and enable pin, and
# the read cycle at the register that takes the read data.
set array_slack 1e9
foreach pin [get_pins -hierarchical {*/u_macro/addr_in* */u_macro/ce_in */u_macro/we_in}] {
    set array_slack [expr {min($array_slack, [get_property $pin slack_max])}]
}
set read_slack 1e9
foreach pin [get_pins -hierarchical */u_macro/rd_out*] {
    set read_slack [expr {min($read_slack, [get_property $pin slack_max])}]
}
dict set summary array_input_slack_ps [format %.1f $array_slack]
dict set summary read_cycle_slack_ps [format %.1f $read_slack]
report_checks -path_delay max -through [get_pins -hierarchical */u_macro/rd_out*] \
    -fields {slew cap fanout} -digits 1 > $reports/read_cycle_path.txt

# AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_count 0
set cell_area 0.0
set buffer_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master getName] eq $::env(TAP_CELL_NAME)} {
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict set summary cells $cell_count
dict set summary cell_area_um2 [format %.1f $cell_area]

set metrics [open $::env(STAGE_DIR)/metrics.txt w]
dict for {key value} $summary {
    puts $metrics "$key $value"
}
close $metrics
