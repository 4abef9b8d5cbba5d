source flow/sram_leads.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set lead $::env(SRAM_CLOCK_LEAD)
set lead_window $::env(SRAM_CLOCK_WINDOW)
set buffer_master [$db findMaster [lindex $::env(SRAM_CLOCK_BUFFERS) end]]

proc new_buffer {master name input output x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $input
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set macros {}
foreach iterm $sram_clock_pins {
    lappend macros [[$iterm getInst] getName]
}
set launch_of [sram_launch_registers $macros]

# LOOKUP BRANCH
# The macros share the lookup gate with its registers. Below a gate that sits
# as deep in the tree as the leaves of the free clock they came 40 to 120 ps
# after the registers that drive their inputs, so the gate takes its clock
# from a net higher up the tree and its registers move behind a chain of
# buffers of the kinds that the gate skipped. The macros hang on the gate
# output ahead of that chain.
set lookup [$block findInst $::env(SRAM_CLOCK_GATE)/u_icg]
set gate_net [[$lookup findITerm GCLK] getNet]
set clock_pin [$lookup findITerm CLK]

set lookup_registers [branch_sinks $gate_net]

estimate_parasitics -placement
foreach corner {slow fast} {
    set register_mean($corner) [mean_arrival $lookup_registers $corner]
}
set register_net [odb::dbNet_create $block lookup_register_clock]
$register_net setSigType CLOCK
foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $register_net
    }
}


# Taps from the lookup gate's own clock net up to the port, each with the
# buffers that a gate there would skip.
set taps {}
set skipped {}
set net [$clock_pin getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        break
    }
    set skipped [linsert $skipped 0 [[$driver getMaster] getName]]
    set net [[$driver findITerm A] getNet]
    lappend taps [list $net $skipped]
}

set lookup_box [$lookup getBBox]
proc set_delay_chain {masters} {
    global block gate_net register_net lookup_box
    foreach inst [$block getInsts] {
        if {[string match lookup_delay_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne $register_net} {
                odb::dbNet_destroy $net
            }
        }
    }
    set previous $gate_net
    set index 0
    foreach master $masters {
        set output [expr {$index == [llength $masters] - 1 ? [$register_net getName] : "lookup_delay_net_$index"}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] lookup_delay_$index]
        if {$output eq [$register_net getName]} {
            set net $register_net
        } else {
            set net [odb::dbNet_create $block $output]
            $net setSigType CLOCK
        }
        [$inst findITerm A] connect $previous
        [$inst findITerm Y] connect $net
        $inst setLocation [$lookup_box xMin] [expr {[$lookup_box yMin] + (2 + $index) * [$lookup_box dy]}]
        $inst setPlacementStatus PLACED
        set previous $net
        incr index
    }
}

# SRAM TRUNKS
# A macro clock pin loads as much as fifty flops, and the macros stand up to
# 150 um apart, so a trunk buffer feeds a buffer beside each pin. Wire delay
# does not grow with the corner as cell delay does, so a macro fed over a
# long wire leads its registers by 19 ps at the fast corner where the slow
# corner reads 35 ps. Each group of macros therefore gets a trunk of its own:
# the C-BTB slots under the north edge, and the U-BTB columns west and east
# of the clock spine.
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set spine_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]
set groups {}
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getBBox] yMin] > $core_middle} {
        dict lappend groups north $iterm
    } elseif {$x < $spine_x} {
        dict lappend groups west $iterm
    } else {
        dict lappend groups east $iterm
    }
}
set trunks {}
set macro_buffers {}
set index 0
dict for {side pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set trunk [new_buffer [$db findMaster [lindex $::env(SRAM_TRUNK_BUFFERS) end]] sram_clock_trunk_$side $gate_net \
        sram_trunk_clock_$side [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend trunks $trunk
    set trunk_net [[$trunk findITerm Y] getNet]

    foreach iterm $pins {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
        set x [expr {$pin_x + $outward * ($::env(MACRO_HALO) + 0.5) * $dbu - ($outward < 0 ? [$buffer_master getWidth] : 0)}]
        set buffer [new_buffer $buffer_master sram_clock_buffer_$index $trunk_net sram_clock_$index $x $pin_y]
        $iterm connect [[$buffer findITerm Y] getNet]
        dict set macro_buffers [$inst getName] $buffer
        incr index
    }
}

# TAP AND BUFFER SIZES
# The sizes of the trunk and of the macro buffers trim the lead within a tap.
# Each choice is timed, and the one that puts most macro leads inside the
# window at both corners, with the lookup registers least moved, is kept.
set best ""
set best_score -1e9
foreach tap $taps {
    lassign $tap net masters
    $clock_pin disconnect
    $clock_pin connect $net
    set_delay_chain $masters
    foreach trunk_cell $::env(SRAM_TRUNK_BUFFERS) {
        foreach macro_cell $::env(SRAM_CLOCK_BUFFERS) {
            foreach trunk $trunks {
                $trunk swapMaster [$db findMaster $trunk_cell]
            }
            foreach buffer [dict values $macro_buffers] {
                $buffer swapMaster [$db findMaster $macro_cell]
            }
            estimate_parasitics -placement
            set leads [sram_leads $macros $launch_of]
            set inside 0
            set moved 0.0
            foreach corner {slow fast} {
                foreach name $macros {
                    if {abs([dict get $leads $corner $name] - $lead) <= $lead_window} {
                        incr inside
                    }
                }
                set moved [expr {max($moved, abs([mean_arrival $lookup_registers $corner] - $register_mean($corner)))}]
            }
            set score [expr {$inside - $moved / 5.0}]
            puts [format "lookup gate on %s, trunk %s, macro buffers %s: %d of %d leads in the window, registers moved %.1f ps" \
                [$net getName] $trunk_cell $macro_cell $inside [expr {2 * [llength $macros]}] $moved]
            if {$score > $best_score} {
                set best_score $score
                set best [list $net $masters $trunk_cell $macro_cell]
            }
        }
    }
}
lassign $best net masters trunk_cell macro_cell
$clock_pin disconnect
$clock_pin connect $net
set_delay_chain $masters

# CHAIN TRIM
# The lookup gate also drives the three trunks, so a chain of the cells it
# skipped can leave its registers far behind the rest of the tree. Where
# SRAM_CHAIN_BUFFERS is set, the chain is built again from those cells, no
# longer than before, and the one whose registers lie nearest the mean of the
# other registers at both corners is kept.
if {[info exists ::env(SRAM_CHAIN_BUFFERS)] && $::env(SRAM_CHAIN_BUFFERS) ne ""} {
    set lookup_set {}
    foreach pin $lookup_registers {
        dict set lookup_set [get_full_name $pin] 1
    }
    set other_registers {}
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {$ref in $::env(MACRO_NAMES) || [string match ICG* $ref] || [dict exists $lookup_set [get_full_name $pin]]} {
            continue
        }
        lappend other_registers $pin
    }
    estimate_parasitics -placement
    foreach corner {slow fast} {
        set other_mean($corner) [mean_arrival $other_registers $corner]
    }

    set chains {{}}
    set candidates {}
    for {set length 1} {$length <= [llength $masters]} {incr length} {
        set longer {}
        foreach chain $chains {
            foreach cell $::env(SRAM_CHAIN_BUFFERS) {
                lappend longer [concat $chain $cell]
            }
        }
        set chains $longer
        lappend candidates {*}$chains
    }

    set best_chain $masters
    set best_offset 1e9
    foreach chain $candidates {
        set_delay_chain $chain
        estimate_parasitics -placement
        set worst 0.0
        set offsets {}
        foreach corner {slow fast} {
            set offset [expr {[mean_arrival $lookup_registers $corner] - $other_mean($corner)}]
            lappend offsets [format %.1f $offset]
            set worst [expr {max($worst, abs($offset))}]
        }
        puts [format "lookup chain %s: registers %s ps after the others (slow, fast)" $chain [join $offsets {, }]]
        if {$worst < $best_offset} {
            set best_offset $worst
            set best_chain $chain
        }
    }
    set_delay_chain $best_chain
    puts "lookup chain kept: $best_chain"
}

# BUFFER TRIM
# One buffer size for all leaves a spread of about 9 ps between the macros,
# as wide as the window at the slow corner, so each buffer is then sized on
# its own. The route step sizes trunks and buffers again on extracted wires.
trim_sram_buffers $macro_buffers $launch_of $::env(SRAM_CLOCK_BUFFERS) $lead {estimate_parasitics -placement} 2
report_sram_leads $macro_buffers $launch_of
detailed_placement
