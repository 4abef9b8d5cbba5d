source flow/read_corners.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pair $::env(ROUTE_ADJUSTMENT) {
    lassign [split $pair :] layer share
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# BASE CELLS
# Fill goes first, so the base is the placed design without it. Every base
# cell is held in place while the change's cells are legalized.
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set held $base_cells
puts "eco: [dict size $base_cells] base cells without fill"

# NETLIST CHANGE
# Registers, macros and ports take the signals of the changed netlist, and
# only the cells and wires that no longer serve are rebuilt.
global_route -start_incremental
source $::env(ECO_UPDATE_HOOK)

# A base cell that the update moved or rebuilt under its old name is
# legalized with the new cells, and is no longer held.
set new_cells {}
set new_flops {}
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend new_cells $inst
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend new_flops $inst
        }
    } elseif {[lindex [dict get $base_cells $name] 1] ne [$inst getLocation]} {
        puts "eco: base cell $name moved by the update"
        dict unset held $name
        incr touched
    }
}
puts "eco: [llength $new_cells] cells come, [llength $new_flops] of them flops, $touched base cells moved"

# PLACEMENT OF THE CHANGE
proc hold_base {block held status} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $held $name]} {
            if {$status eq "base"} {
                $inst setPlacementStatus [lindex [dict get $held $name] 2]
            } else {
                $inst setPlacementStatus $status
            }
        }
    }
}
hold_base $block $held LOCKED
detailed_placement
hold_base $block $held base

# CLOCK LEAVES
# A new flop gets the gated clock of its unit from the changed netlist, on
# whichever net carries it. It is moved to the nearest leaf of that clock's
# tree, so the frozen tree keeps its buffers and the flop its skew.
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]] || [$master isBlock]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
}

# A leaf is a net that drives flop clock pins alone. A net that also feeds
# buffers, gates or macros sits higher in the tree and arrives early: hung
# there, a new flop came 45 ps ahead of the mean.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set feeds_flop 0
        set feeds_other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set feeds_flop 1
                continue
            }
            set feeds_other 1
            if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        if {$feeds_flop && !$feeds_other} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

set clock_record [open $reports/new_flop_clocks.txt w]
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    set source [clock_source [$clock_pin getNet]]
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves $source] {
        lassign [net_driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf under [$source getName] for [$flop getName]"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    if {[$best getWire] ne "NULL"} {
        odb::dbWire_destroy [$best getWire]
    }
    puts $clock_record "[$flop getName] [$source getName] [$best getName] [format %.1f [expr {$best_distance / 1000.0}]]"
}
close $clock_record

global_route -end_incremental
check_placement -verbose

# DETAILED ROUTE
proc route_details {report} {
    detailed_route -output_drc $report -verbose 1
    set drc_file [open $report]
    set violations [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
    puts "detailed route violations $violations"
    return $violations
}
route_details $reports/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Sizing and buffering only, with the base held: the change's own cells and
# the buffers that repair adds are the only ones that move.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
if {$::env(REPAIR_KEEP_LOGIC)} {
    set_opt_config -keep_logic 1
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    {*}$::env(ROUTED_HOLD_TOOL_ARGS)
set_dont_use $::env(HOLD_CELLS)
hold_base $block $held LOCKED
detailed_placement
hold_base $block $held base
global_route -end_incremental
set violations [route_details $reports/route_drc.rpt]
check_placement -verbose

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/scan_record.tcl

# CHANGE COUNTS
set added 0
set moved 0
set resized 0
set present [dict create]
set change_record [open $reports/changed_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
        incr added
        puts $change_record "added $name $master"
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location
    if {$base_location ne [$inst getLocation]} {
        incr moved
        puts $change_record "moved $name $master"
    }
    if {$base_master ne $master} {
        incr resized
        puts $change_record "resized $name $base_master $master"
    }
}
set removed 0
dict for {name record} $base_cells {
    if {![dict exists $present $name]} {
        incr removed
        puts $change_record "removed $name [lindex $record 0]"
    }
}
close $change_record

# SAVE
set stage $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stage.odb
write_def $stage.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $stage.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
source flow/report_clock.tcl

set metrics [open $::env(STAGE_DIR)/metrics.txt a]
puts $metrics "base_cells [dict size $base_cells]"
puts $metrics "cells_added $added"
puts $metrics "cells_removed $removed"
puts $metrics "cells_moved $moved"
puts $metrics "cells_resized $resized"
puts $metrics [format "changed_percent %.2f" [expr {100.0 * ($added + $moved) / [dict size $base_cells]}]]
puts $metrics "route_violations $violations"
close $metrics

if {$violations > 0} {
    error "detailed route left $violations violations, see $reports/route_drc.rpt"
}
