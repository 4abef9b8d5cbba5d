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
# Overflow of more than a few tracks means detailed routing will not close,
# so the stage stops there with the congestion report. A track or two over
# the reduced capacity, at a macro corner, came and went from one tree to
# the next and routed clean, so it goes on to detailed routing, which must
# then end with no violation.
sta::redirect_file_begin $reports/global_route.txt
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
sta::redirect_file_end
set route_file [open $reports/global_route.txt]
set route_text [read $route_file]
close $route_file
set overflow -1
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_text -> overflow
puts "global route overflow $overflow"
if {$overflow < 0 || $overflow > $::env(ROUTE_OVERFLOW_MAX)} {
    error "global route overflow $overflow, see $reports/congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
if {$::env(REPAIR_KEEP_LOGIC)} {
    set_opt_config -keep_logic 1
}
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
# SRAM inputs wait for the extracted wires, as in the tree step.
source flow/sram_leads.tcl
set macro_inputs [macro_input_pins]
set_false_path -hold -to $macro_inputs
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN)
set_dont_use $::env(HOLD_CELLS)
unset_path_exceptions -hold -to $macro_inputs
detailed_placement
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

# EXTRACTED WIRES
# Global routes overstate the long wires from the port input buffers to their
# registers (24 ps against 9 ps extracted on a back-end input), so the hold
# padding that they justify falls short once routed. The SRAM clock leads
# also moved by 0 to 6 ps from placement wires to extracted ones, by a
# different amount with each tree. Both are mended on the extracted layout:
# the SRAM trunks and macro buffers are sized again, hold is repaired once
# more, and only the changed nets are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef
global_route -start_incremental

source flow/sram_leads.tcl
set buffer_of {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set buffer_of [$inst getName] [$iterm getInst]
            }
        }
    }
}
set launch_of [sram_launch_registers [dict keys $buffer_of]]
dict for {trunk group} [sram_trunks $buffer_of] {
    trim_sram_trunk $trunk $group $launch_of $::env(SRAM_TRUNK_BUFFERS) $::env(SRAM_CLOCK_BUFFERS) \
        $::env(SRAM_CLOCK_LEAD) {}
}
report_sram_leads $buffer_of $launch_of
if {$::env(CLOCK_LEAF_WINDOW) > 0} {
    source flow/clock_leaves.tcl
}

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_HOLD_SETUP_MARGIN) \
    {*}$::env(ROUTED_HOLD_TOOL_ARGS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
set violations [route_details $reports/route_drc.rpt]
check_placement -verbose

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

if {$violations > 0} {
    error "detailed route left $violations violations, see $reports/route_drc.rpt"
}
