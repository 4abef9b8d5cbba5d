source flow/read_libraries.tcl
read_verilog $::env(ECO_TARGET)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# BASE FLOORPLAN
# The die, rows, pins and macros are the base's, so the changed netlist is
# placed and repaired where its cells will stand.
# Only the outline, rows, tracks, pins and macros of the base's floorplan are
# read, since its cells and nets are the base netlist's.
set source [open $::env(BASE_FLOORPLAN_DEF)]
set text [read $source]
close $source
set kept {}
set section ""
set macros {}
foreach line [split $text \n] {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|BLOCKAGES)\s} $line -> section]} {
        continue
    }
    if {$section ne "" && [regexp "^END $section" $line]} {
        if {$section eq "COMPONENTS"} {
            lappend kept "COMPONENTS [llength $macros] ;" {*}$macros "END COMPONENTS"
        }
        set section ""
        continue
    }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- \S+ fakeram} $line]} {
            lappend macros $line
        } elseif {[llength $macros] > 0 && [string match "*+*" $line] && ![string match "*- *" $line]} {
            lset macros end "[lindex $macros end] [string trim $line]"
        }
        continue
    }
    if {$section ne ""} {
        continue
    }
    lappend kept $line
}
set floorplan $::env(ECO_OPTIMIZED).floorplan.def
set sink [open $floorplan w]
puts $sink [join $kept \n]
close $sink
read_def -floorplan_initialize $floorplan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
        error "eco optimize: macro [$inst getName] has no place in the base floorplan"
    }
}

# PLACEMENT AND REPAIR
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
report_worst_slack -max -digits 1

write_verilog $::env(ECO_OPTIMIZED)
