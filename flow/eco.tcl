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
# Each late change is a patch of edit commands on the frozen netlist in eco/,
# and the stage takes one or both. New cells start beside the cells they
# connect to.
global_route -start_incremental
source flow/eco_edits.tcl
foreach change $::env(ECO_CHANGES) {
    source eco/${change}_edits.tcl
    puts "eco: $change applied"
}
place_new_cells

# A base cell that an edit moved is legalized with the new cells, and is no
# longer held.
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
        puts "eco: base cell $name moved by an edit"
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
# A new register takes the clock leaf of the base register beside it.
set clock_record [open $reports/new_flop_clocks.txt w]
foreach flop $new_flops {
    puts $clock_record "[$flop getName] [[[$flop findITerm CLK] getNet] getName]"
}
close $clock_record

puts "eco: wiring of [redraw_touched_nets] nets drawn again"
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

# The port delays are set again on the extracted wires, since their
# reference register is picked when the constraints are read, and the pick
# on unextracted wires left every port input about 20 ps short at hold.
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/setup_before_repair.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/setup_path_before_repair.txt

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
read_sdc $::env(SDC_FILE)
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
