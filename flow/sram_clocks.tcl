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
# The macros hang on the lookup gate's own output, ahead of the delay chain
# that carries the lookup registers (flow/unit_gates.tcl).
set lookup [$block findInst $::env(SRAM_CLOCK_GATE)/u_icg]
set gate_net [[$lookup findITerm GCLK] getNet]
set lookup_registers [sample_pins [gated_registers $gate_net]]

estimate_parasitics -placement
foreach corner {slow fast} {
    set register_mean($corner) [mean_arrival $lookup_registers $corner]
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
# The gate stands at the root, and the three trunks run from there. A buffer
# beside the gate drives them, so that their wire does not load the gate and
# slow the lookup registers behind it.
set gate_box [$lookup getBBox]
set sram_root [new_buffer [$db findMaster $::env(CTS_ROOT_BUFFER)] sram_clock_root $gate_net sram_root_clock \
    [$gate_box xMin] [expr {[$gate_box yMin] - [$gate_box dy]}]]
set sram_root_net [[$sram_root findITerm Y] getNet]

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
    set trunk [new_buffer [$db findMaster [lindex $::env(SRAM_TRUNK_BUFFERS) end]] sram_clock_trunk_$side $sram_root_net \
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

# TRUNK AND BUFFER SIZES
# The sizes of the trunk and of the macro buffers set the lead. Each choice is
# timed, and the one that puts most macro leads inside the window at the
# corners that set the lead, with the lookup registers least moved, is kept.
set best ""
set best_score -1e9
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
        foreach corner $::env(SRAM_CLOCK_LEAD_CORNERS) {
            foreach name $macros {
                if {abs([dict get $leads $corner $name] - $lead) <= $lead_window} {
                    incr inside
                }
            }
        }
        foreach corner {slow fast} {
            set moved [expr {max($moved, abs([mean_arrival $lookup_registers $corner] - $register_mean($corner)))}]
        }
        set score [expr {$inside - $moved / 5.0}]
        puts [format "trunk %s, macro buffers %s: %d of %d leads in the window, registers moved %.1f ps" \
            $trunk_cell $macro_cell $inside [expr {[llength $::env(SRAM_CLOCK_LEAD_CORNERS)] * [llength $macros]}] $moved]
        if {$score > $best_score} {
            set best_score $score
            set best [list $trunk_cell $macro_cell]
        }
    }
}
lassign $best trunk_cell macro_cell
foreach trunk $trunks {
    $trunk swapMaster [$db findMaster $trunk_cell]
}
foreach buffer [dict values $macro_buffers] {
    $buffer swapMaster [$db findMaster $macro_cell]
}

# CHAIN TRIM
# The trunks load the lookup gate, so the chain behind it is trimmed again.
trim_gate_chain $::env(SRAM_CLOCK_GATE) [gated_registers $gate_net] $target

# BUFFER TRIM
# One buffer size for all leaves a spread of about 9 ps between the macros,
# as wide as the window at the slow corner, so each buffer is then sized on
# its own. The route step sizes trunks and buffers again on extracted wires.
trim_sram_buffers $macro_buffers $launch_of $::env(SRAM_CLOCK_BUFFERS) $lead {estimate_parasitics -placement} 2
report_sram_leads $macro_buffers $launch_of
detailed_placement
