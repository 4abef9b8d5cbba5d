source flow/read_libraries.tcl
read_db $::env(ROUTE_DB)

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Hold repair after the tree put cells into some scan hops, so the chains
# are traced again for the shift simulation.
source flow/scan_record.tcl

# SAVE
# The DEF is written before any extraction, which drops the router's patches.
set stage $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stage.odb
write_def $stage.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $stage.v
