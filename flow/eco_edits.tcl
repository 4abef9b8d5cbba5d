# Edit commands of the late-change patches in eco/. A patch names base cells
# and registers by their synthesized names, which every base layout of the
# frozen netlist keeps, and never a buffer that repair or the hold step added.

set eco_block [ord::get_db_block]
set eco_new_cells {}
set eco_touched_nets [dict create]

# The wiring of every net whose pins an edit changes is drawn again.
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched_nets [$net getName] $net
    }
}

proc redraw_touched_nets {} {
    set count 0
    dict for {name net} $::eco_touched_nets {
        if {[$::eco_block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco edit: no cell $name in the base"
    }
    return $inst
}

proc eco_iterm {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco edit: cell $name has no pin $pin"
    }
    return $iterm
}

# SIGNALS
proc driven_by {name pin} {
    set iterm [eco_iterm $name $pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "eco edit: $name/$pin drives no net"
    }
    return [$iterm getNet]
}

proc net_of {name pin} {
    set net [[eco_iterm $name $pin] getNet]
    if {$net eq "NULL"} {
        error "eco edit: $name/$pin is not connected"
    }
    return $net
}

proc port_net {name} {
    set bterm [$::eco_block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco edit: no net on port $name"
    }
    return [$bterm getNet]
}

# A port's signal is taken behind the first buffer on the port's net (its
# input buffer, or a hold buffer ahead of it), so the port keeps a single
# buffered load.
proc port_input {name} {
    set net [port_net $name]
    set loads [$net getITerms]
    set master ""
    if {[llength $loads] == 1} {
        set master [[[[lindex $loads 0] getInst] getMaster] getName]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
        set out [cell_output [[lindex $loads 0] getInst]]
        if {$out ne "" && [$out getNet] ne "NULL"} {
            return [$out getNet]
        }
    }
    error "eco edit: port $name has no input buffer"
}

proc new_net {name} {
    if {[$::eco_block findNet $name] ne "NULL" || [$::eco_block findInst $name] ne "NULL"} {
        error "eco edit: net $name would share its name with a net or cell"
    }
    return [odb::dbNet_create $::eco_block $name]
}

# CELLS
proc add_cell {name master connections} {
    if {[$::eco_block findNet $name] ne "NULL"} {
        error "eco edit: cell $name would share its name with a net"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco edit: no cell type $master"
    }
    # The database keeps the separators of a flattened name escaped, as in
    # the base's own registers, so that DEF and netlist readers see one name.
    set stored [regsub -all {\\?([][/])} $name {\\\1}]
    set inst [odb::dbInst_create $::eco_block $cell $stored]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco edit: $master has no pin $pin"
        }
        $iterm connect $net
        touch $net
    }
    lappend ::eco_new_cells $inst
    return $inst
}

proc reconnect {name pin net} {
    set iterm [eco_iterm $name $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# A removed cell must drive nothing any more.
proc remove_cell {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                error "eco edit: $name still drives [$net getName]"
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
    }
    odb::dbInst_destroy $inst
}

# A new register stands beside a base register of the same stage. It takes
# that register's clock leaf and scan enable, and enters the scan chain just
# ahead of it. The register drives its inverted output, as every base one does.
proc add_register {name master beside d_net output_name} {
    set output [new_net $output_name]
    set inst [add_cell $name $master [list CLK [net_of $beside CLK] SE [net_of $beside SE] \
        SI [net_of $beside SI] D $d_net QN $output]]
    reconnect $beside SI $output
    return $output
}

# LOADS
# Repair put buffers and inverter pairs between a driver and its logic loads.
# The loads of a signal are the pins of synthesized cells behind that tree.
# A buffer whose every load moves is moved whole, so its tree serves the new
# signal. A scan input stays on its chain.
proc repair_cell {inst} {
    set name [$inst getName]
    return [expr {[string match rebuffer* $name] || [string match hold* $name] || [string match split* $name]}]
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc stays {iterm except} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        return 1
    }
    return [expr {[lsearch -exact $except "[$inst getName]/[[$iterm getMTerm] getName]"] >= 0}]
}

# Returns 1 when every load in the tree below net moves.
proc every_load_moves {net except} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[repair_cell $inst]} {
            set out [cell_output $inst]
            if {$out eq "" || [$out getNet] eq "NULL" || ![every_load_moves [$out getNet] $except]} {
                return 0
            }
        } elseif {[stays $iterm $except]} {
            return 0
        }
    }
    return 1
}

proc move_loads {net new except {parity 0}} {
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set target $iterm
        if {[repair_cell $inst]} {
            set out [cell_output $inst]
            set inverting [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_inverter]
            if {[every_load_moves [$out getNet] $except]} {
                set target $iterm
            } else {
                incr moved [move_loads [$out getNet] $new $except [expr {$parity ^ $inverting}]]
                continue
            }
        } elseif {[stays $iterm $except]} {
            continue
        }
        if {$parity} {
            error "eco edit: [$inst getName] takes the inverted signal through repair inverters"
        }
        touch [$target getNet]
        $target disconnect
        $target connect $new
        touch $new
        incr moved
    }
    return $moved
}

# A buffer of repair that drives nothing any more goes.
proc remove_idle_buffers {} {
    set removed {}
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::eco_block getInsts] {
            if {![repair_cell $inst]} {
                continue
            }
            set out [cell_output $inst]
            if {$out eq "" || [$out getNet] eq "NULL"} {
                continue
            }
            set net [$out getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                lappend removed [$inst getName]
                foreach iterm [$inst getITerms] {
                    touch [$iterm getNet]
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                set again 1
            }
        }
    }
    return $removed
}

# PLACEMENT
# A new cell starts at the mean of the centres of the placed cells on each of
# its nets, and is legalized later. Cells tied only to other new cells take
# their places in a later pass.
proc place_new_cells {} {
    set pending $::eco_new_cells
    for {set pass 0} {$pass < 6 && [llength $pending] > 0} {incr pass} {
        set left {}
        foreach inst $pending {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set box {}
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || ![$cell isPlaced]} {
                        continue
                    }
                    lassign [$cell getLocation] x y
                    if {$box eq ""} {
                        set box [list $x $y $x $y]
                    } else {
                        lassign $box x0 y0 x1 y1
                        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
                    }
                }
                if {$box ne ""} {
                    lassign $box x0 y0 x1 y1
                    lappend xs [expr {($x0 + $x1) / 2}]
                    lappend ys [expr {($y0 + $y1) / 2}]
                }
            }
            if {[llength $xs] == 0} {
                lappend left $inst
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending] > 0} {
        error "eco edit: [llength $pending] new cells have no placed neighbour"
    }
}
