source flow/read_libraries.tcl
read_db $::env(SCAN_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$::env(REPAIR_KEEP_LOGIC)} {
    set_opt_config -keep_logic 1
}
# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
if {$::env(SPARE_GRID) ne ""} {
    source flow/spares.tcl
}

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs

repair_design

# TIMING
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# LEGALIZE
detailed_placement
check_placement -verbose
source flow/scan_record.tcl

# SAVE
set stage $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stage.odb
write_def $stage.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $stage.v

# REPORTS
source flow/report_place.tcl
