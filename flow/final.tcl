source flow/read_libraries.tcl
read_db $::env(ROUTE_DB)

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SAVE
# The DEF is written before any extraction, which drops the router's patches.
set stage $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stage.odb
write_def $stage.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $stage.v

# GDS
# Cells stay instances of the kit's layouts. The fakeram macros have no
# layout in the kit and stay empty.
write_gds -tech $::env(KLAYOUT_TECH) -cells $::env(GDS_FILES) -allow_empty $::env(GDS_ALLOW_EMPTY) $stage.gds
