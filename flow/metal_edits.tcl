# Edit commands of the metal-only late changes. They take the signal helpers
# of flow/eco_edits.tcl and add no cell: a patch's gates and registers are
# spare cells of the base, reconnected, and a base cell that a patch takes
# out keeps its place and inputs with its output open.

set metal_used [dict create]
set metal_record {}
set metal_removed_nets {}

proc spare_position {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the placed cells on the given nets, other than spares not yet
# used, whose tie nets are no reference.
proc net_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match spare_g* [$inst getName]] && ![dict exists $::metal_used [$inst getName]]} {
                continue
            }
            lassign [spare_position $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "metal edit: no placed cell on the nets of a spare"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc nearest_spare {pattern x y {accept {}}} {
    set best ""
    set best_distance 1e18
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [dict exists $::metal_used $name]} {
            continue
        }
        if {$accept ne "" && ![{*}$accept $inst]} {
            continue
        }
        lassign [spare_position $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "metal edit: no spare $pattern left"
    }
    return $best
}

# Every input of a used spare must be named, so none stays on its tie. The
# spares are kept from repair, which also bars their pins from changes, so
# that is lifted while they are connected.
proc connect_spare {name inst connections} {
    $inst setDoNotTouch 0
    set named {}
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal edit: [[$inst getMaster] getName] has no pin $pin"
        }
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
        lappend named $pin
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $named && $pin ni {CLK SE SI}} {
            error "metal edit: $name leaves [$inst getName]/$pin on its tie"
        }
    }
    $inst setDoNotTouch 1
    dict set ::metal_used [$inst getName] $name
}

# A gate of the patch on the nearest unused spare of its kind (inv, nand2,
# nor2, and2, or2, or3, aoi21, aoi22, xor2, buf, hb4).
proc spare_cell {name kind connections} {
    set nets {}
    foreach {pin net} $connections {
        lappend nets $net
    }
    lassign [net_centre $nets] x y
    set inst [nearest_spare spare_g*_${kind}_* $x $y]
    connect_spare $name $inst $connections
    lappend ::metal_record [list $name $kind $inst]
    return $inst
}

# The clock group of a register: the topmost clock gate above it, or root.
proc register_clock_group {inst} {
    set group root
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input ne "NULL"} {
            set group [$driver getName]
        } else {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $group
}

proc same_clock_group {group inst} {
    return [expr {[register_clock_group $inst] eq $group}]
}

# A register of the patch on the nearest unused spare flop of the clock group
# of the base register beside it. Its clock and scan pins stay as built, and
# its inverted output, which already leads on along the chain, is the
# register's output.
proc spare_register {name beside d_net} {
    set reference [eco_inst $beside]
    set group [register_clock_group $reference]
    lassign [spare_position $reference] x y
    set inst [nearest_spare spare_g*_sdfh_* $x $y [list same_clock_group $group]]
    connect_spare $name $inst [list D $d_net]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        error "metal edit: spare flop [$inst getName] drives no scan net"
    }
    touch $output
    lappend ::metal_record [list $name sdfh $inst]
    return $output
}

# A base cell that a patch takes out stays in place with its output open.
proc release_cell {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            touch $net
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset ::eco_touched_nets [$net getName]
                lappend ::metal_removed_nets [string map {\\ {}} [$net getName]]
                odb::dbNet_destroy $net
            }
        }
    }
}
