# Midway between early and late arrival of the rising clock at a pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins below a net, through any buffers of the tree.
proc branch_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$output ne "NULL" && $cell ne "" && [get_property $cell is_buffer]} {
                lappend pending [$output getNet]
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Clock pins of the registers that drive each macro's inputs.
proc sram_launch_registers {macros} {
    set launch_of {}
    foreach name $macros {
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
        set launch {}
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                lappend launch $pin
            }
        }
        dict set launch_of $name $launch
    }
    return $launch_of
}

# Lead of each macro clock over the mean of the registers that drive its
# inputs, at each corner.
proc sram_leads {macros launch_of} {
    set leads {}
    foreach corner {slow fast} {
        foreach name $macros {
            set launch [mean_arrival [dict get $launch_of $name] $corner]
            dict set leads $corner $name [expr {$launch - [clock_arrival [get_pins $name/clk] $corner]}]
        }
    }
    return $leads
}

# Sizes the buffer beside each macro, one macro at a time, so that its lead
# lies nearest the target at the corners that set it, and returns the
# largest distance left. The launching registers do not move, so their mean
# arrival is taken once. Every buffer loads the trunk, so further passes
# correct the macros sized before the others changed. The refresh script
# runs after each change: placement wires are estimated again, while
# extracted ones stay as they are.
proc trim_sram_buffers {buffer_of launch_of masters centre refresh passes} {
    set db [ord::get_db]
    eval $refresh
    foreach corner {slow fast} {
        foreach name [dict keys $buffer_of] {
            set launch($corner,$name) [mean_arrival [dict get $launch_of $name] $corner]
        }
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set worst 0.0
        dict for {name buffer} $buffer_of {
            set best_off 1e9
            foreach master $masters {
                $buffer swapMaster [$db findMaster $master]
                eval $refresh
                set off 0.0
                foreach corner $::env(SRAM_CLOCK_LEAD_CORNERS) {
                    set lead [expr {$launch($corner,$name) - [clock_arrival [get_pins $name/clk] $corner]}]
                    set off [expr {max($off, abs($lead - $centre))}]
                }
                if {$off < $best_off} {
                    set best_off $off
                    set best $master
                }
            }
            $buffer swapMaster [$db findMaster $best]
            set worst [expr {max($worst, $best_off)}]
        }
    }
    eval $refresh
    return $worst
}

# Sizes the trunk that feeds the macro buffers, which moves every lead at
# once, by the largest distance that one pass of buffer sizing leaves.
proc trim_sram_trunk {trunk buffer_of launch_of trunk_masters masters centre refresh} {
    set db [ord::get_db]
    set best_worst 1e9
    foreach trunk_master $trunk_masters {
        $trunk swapMaster [$db findMaster $trunk_master]
        set worst [trim_sram_buffers $buffer_of $launch_of $masters $centre $refresh 1]
        if {$worst < $best_worst} {
            set best_worst $worst
            set best $trunk_master
        }
    }
    $trunk swapMaster [$db findMaster $best]
    return [trim_sram_buffers $buffer_of $launch_of $masters $centre $refresh 2]
}

# The macro buffers by the trunk that feeds them.
proc sram_trunks {buffer_of} {
    set trunks {}
    dict for {name buffer} $buffer_of {
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set trunks [$iterm getInst] $name $buffer
            }
        }
    }
    return $trunks
}

proc report_sram_leads {buffer_of launch_of} {
    set leads [sram_leads [dict keys $buffer_of] $launch_of]
    dict for {name buffer} $buffer_of {
        puts [format "sram clock %s: %s, leads by %.1f ps (slow), %.1f ps (fast)" $name [[$buffer getMaster] getName] \
            [dict get $leads slow $name] [dict get $leads fast $name]]
    }
}

# Data, address and enable pins of every macro.
proc macro_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
