source flow/read_corners.tcl
read_db $::env(CTS_DB)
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

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# Overflow left here means detailed routing will not close, so the stage
# stops with the congestion report instead of going on.
sta::redirect_file_begin $reports/global_route.txt
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
sta::redirect_file_end
set route_file [open $reports/global_route.txt]
set route_text [read $route_file]
close $route_file
set overflow -1
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_text -> overflow
puts "global route overflow $overflow"
if {$overflow != 0} {
    error "global route overflow $overflow, see $reports/congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set drc_file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "detailed route violations $violations"

# SAVE
set stage $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stage.odb
write_def $stage.def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
source flow/report_clock.tcl

set wire_length 0
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
    }
}
set metrics [open $::env(STAGE_DIR)/metrics.txt a]
puts $metrics "global_route_overflow $overflow"
puts $metrics "route_violations $violations"
puts $metrics [format "wire_length_um %.0f" [expr {double($wire_length) / [[ord::get_db_block] getDefUnits]}]]
close $metrics
