# LEAF BUFFERS ON EXTRACTED WIRES
# Placement wires misjudge the leaf nets of a small, spread-out tree: in the
# compact derivative the free tree's leaf beside the prefetch outputs gave
# its registers 36 ps on extracted wires, and the tree's spread rose from
# 16.8 ps after the tree step to 25.9 ps routed. Each leaf buffer whose
# registers end more than CLOCK_LEAF_WINDOW from the mean of the tree's
# registers at the slow corner takes the size that brings them nearest.
# The port gates' registers, ahead of the mean on purpose, are left out.
set block [ord::get_db_block]
set leaf_window $::env(CLOCK_LEAF_WINDOW)
set leaf_masters [lmap name $::env(CLOCK_LEAF_BUFFERS) {[ord::get_db] findMaster $name}]

set port_branch {}
foreach gate $::env(CLOCK_GATES_PORT) {
    set pending [list [[[$block findInst $gate/u_icg] findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set port_branch [$net getName] 1
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] findITerm Y]
            if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# leaf buffers and their registers
set leaves {}
set tree_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master ni $leaf_masters} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [dict exists $port_branch [$net getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$load findITerm GCLK] eq "NULL"} {
            lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $pins] > 0} {
        dict set leaves $inst $pins
        lappend tree_pins {*}$pins
    }
}

proc arrival_range {pins} {
    set arrivals [lmap pin $pins {clock_arrival $pin slow}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set mean [mean_arrival $tree_pins slow]
set low [expr {$mean - $leaf_window}]
set high [expr {$mean + $leaf_window}]
puts [format "tree registers at %.1f ps (slow), %d leaf buffers" $mean [dict size $leaves]]

# A leaf is out by how far its earliest or latest register passes the window.
proc leaf_excess {range low high} {
    lassign $range early late
    return [expr {max(0.0, $low - $early, $late - $high)}]
}

set resized 0
dict for {inst pins} $leaves {
    set range [arrival_range $pins]
    set excess [leaf_excess $range $low $high]
    if {$excess == 0.0} {
        continue
    }
    set original [$inst getMaster]
    set best $original
    set best_excess $excess
    foreach master $leaf_masters {
        if {$master eq $original} {
            continue
        }
        $inst swapMaster $master
        set trial [leaf_excess [arrival_range $pins] $low $high]
        if {$trial < $best_excess} {
            set best $master
            set best_excess $trial
        }
    }
    $inst swapMaster $best
    puts [format "leaf %s, %d registers at %.1f to %.1f ps: %s to %s, %.1f ps outside the window" [$inst getName] \
        [llength $pins] {*}$range [$original getName] [$best getName] $best_excess]
    if {$best ne $original} {
        incr resized
    }
}
puts "$resized leaf buffers resized"
