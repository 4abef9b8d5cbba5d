set block [ord::get_db_block]
set db [ord::get_db]

# Register clock pins below a net, through the buffers and the bank-level
# gates of the tree. Macro clock pins are left out.
proc gated_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set output ""
            foreach name {Y GCLK} {
                set found [$inst findITerm $name]
                if {$found ne "NULL"} {
                    set output $found
                }
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $registers
}

# About 150 pins, which hold the mean of a balanced branch to a fraction of
# a picosecond and keeps each trial short.
proc sample_pins {pins} {
    set step [expr {max(1, [llength $pins] / 150)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    return $sample
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Rebuilds the delay chain between a unit gate's output and the loads of its
# branch. An empty chain puts the loads back on the gate. The free tree's
# chain, named clk_free, starts at the root buffer.
proc set_gate_chain {gate masters} {
    set block [ord::get_db_block]
    if {$gate eq "clk_free"} {
        set gate_inst [$block findInst clk_root_buffer]
        set start [$gate_inst findITerm Y]
    } else {
        set gate_inst [$block findInst $gate/u_icg]
        set start [$gate_inst findITerm GCLK]
    }
    set loads [dict get $::branch_loads $gate]
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst [$block getInsts] {
        if {[string match ${gate}_delay_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set box [$gate_inst getBBox]
    set previous [$start getNet]
    set index 0
    foreach master $masters {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${gate}_delay_$index]
        set name [expr {$index == [llength $masters] - 1 ? "${gate}_branch_clock" : "${gate}_delay_net_$index"}]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$inst findITerm A] connect $previous
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {[$box xMax] + $index * [[$inst getMaster] getWidth]}] [$box yMin]
        $inst setPlacementStatus PLACED
        set previous $net
        incr index
    }
    foreach iterm $loads {
        $iterm connect $previous
    }
}

# Picks the chain whose registers lie nearest the target arrival at the
# given corners: none, or a run of small cells for the delay and a stronger
# cell that drives the branch. Longer runs are tried until the registers come
# late at every corner.
proc trim_gate_chain {gate registers target {corners {slow fast}}} {
    set sample [sample_pins $registers]
    set_gate_chain $gate {}
    estimate_parasitics -placement
    set offsets [lmap corner $corners {expr {[mean_arrival $sample $corner] - [dict get $target $corner]}}]
    set best [list {} $offsets]
    set best_offset [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    foreach driver $::env(GATE_CHAIN_DRIVERS) {
        foreach filler $::env(GATE_CHAIN_FILLERS) {
            for {set count 0} {$count <= $::env(GATE_CHAIN_LENGTH_MAX)} {incr count} {
                set chain [concat [lrepeat $count $filler] $driver]
                set_gate_chain $gate $chain
                estimate_parasitics -placement
                set offsets {}
                set late 1
                foreach corner $corners {
                    set offset [expr {[mean_arrival $sample $corner] - [dict get $target $corner]}]
                    lappend offsets $offset
                    if {$offset < 0} {
                        set late 0
                    }
                }
                set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
                if {$worst < $best_offset} {
                    set best_offset $worst
                    set best [list $chain $offsets]
                }
                if {$late} {
                    break
                }
            }
        }
    }
    lassign $best chain offsets
    set_gate_chain $gate $chain
    puts [format "%s chain %s: registers %s ps from the target (%s)" $gate $chain \
        [join [lmap offset $offsets {format %+.1f $offset}] ", "] [join $corners ", "]]
}

# Register clock pins below a net that no clock gate drives.
proc free_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $registers
}

# FREE TREE DELAY
# A unit gate that the tree builder hangs on the root net gets no chain, and
# a branch that is deeper than the free tree then clocks its registers late,
# which no chain behind the other gates can mend. In the compact derivative
# the lookup registers came 17 ps after the free ones at the slow corner.
# With CLOCK_FREE_TREE_DELAY set, the free tree hangs on a chain of its own
# behind the root buffer, trimmed to the mean of the registers behind the
# gates on the root net, and that mean is the target of the other chains.
proc align_free_tree {} {
    set block [ord::get_db_block]
    set root_net [$block findNet clk_root]
    set root_gates {}
    foreach gate $::env(CLOCK_GATES_UNIT) {
        if {$gate ni $::chained_gates} {
            lappend root_gates $gate
        }
    }
    if {[llength $root_gates] == 0} {
        return ""
    }
    if {![dict exists $::branch_loads clk_free]} {
        set gate_insts [lmap gate $::env(CLOCK_GATES_UNIT) {$block findInst $gate/u_icg}]
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $gate_insts} {
                lappend loads $iterm
            }
        }
        dict set ::branch_loads clk_free $loads
    }
    set pins {}
    foreach gate $root_gates {
        lappend pins {*}[sample_pins [gated_registers [[[$block findInst $gate/u_icg] findITerm GCLK] getNet]]]
    }
    estimate_parasitics -placement
    set root_target {}
    foreach corner {slow fast} {
        dict set root_target $corner [mean_arrival $pins $corner]
    }
    puts [format "registers behind %s at %.1f ps slow, %.1f ps fast" [join $root_gates ", "] \
        [dict get $root_target slow] [dict get $root_target fast]]
    trim_gate_chain clk_free [free_registers $root_net] $root_target
    return $root_target
}

# ROOT BUFFER
# The tree builder puts a root buffer of its own on the clk pin's net, ahead of
# the one that the tree step placed. It drives nothing else and stands beside
# it, so it is taken out.
set clk_net [[$block findBTerm clk] getNet]
set root [$block findInst clk_root_buffer]
set root_input [$root findITerm A]
while {[$root_input getNet] ne $clk_net} {
    set net [$root_input getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
        error "the root buffer's input net [$net getName] drives other cells"
    }
    set input [[$driver findITerm A] getNet]
    puts "removed [$driver getName] ([[$driver getMaster] getName]) ahead of the root buffer"
    unset_dont_touch [get_cells clk_root_buffer]
    $root_input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $root_input connect $input
    set_dont_touch [get_cells clk_root_buffer]
}

# UNIT GATES ON THE ROOT
# The tree builder hangs each gate at the depth that balances its branch, so
# a gate with a short branch gets its clock from a tree buffer. Each gate is
# moved onto the root net, and the delay it skipped is built back behind it
# as a chain beside the gate, so only the root buffer's short net runs
# ungated up to the gates.
set root_net [$block findNet clk_root]
set all_registers [gated_registers $root_net]
estimate_parasitics -placement
set target {}
foreach corner {slow fast} {
    dict set target $corner [mean_arrival [sample_pins $all_registers] $corner]
}
puts [format "register target %.1f ps slow, %.1f ps fast" [dict get $target slow] [dict get $target fast]]

set chained_gates {}
set branch_loads {}
foreach gate $::env(CLOCK_GATES_UNIT) {
    set inst [$block findInst $gate/u_icg]
    set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    dict set branch_loads $gate $loads
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq $root_net} {
        puts "$gate on the root net"
        continue
    }
    unset_dont_touch [get_cells $gate/u_icg]
    $clock_pin disconnect
    $clock_pin connect $root_net
    set_dont_touch [get_cells $gate/u_icg]

    # Tree buffers that drove the gate alone go.
    while {$net ne $root_net && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        set input [[$driver findITerm A] getNet]
        puts "removed [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }

    lappend chained_gates $gate
}

if {$::env(CLOCK_FREE_TREE_DELAY)} {
    set root_target [align_free_tree]
    if {$root_target ne ""} {
        set target $root_target
    }
}

foreach gate $chained_gates {
    set registers [gated_registers [[[$block findInst $gate/u_icg] findITerm GCLK] getNet]]
    trim_gate_chain $gate $registers $target
}
