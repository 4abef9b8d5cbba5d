# The GUI stays open after an error, so every error ends the run here.
if {[catch {

source flow/read_libraries.tcl
read_def $::env(PICTURE_DEF)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pair $::env(ROUTE_ADJUSTMENT) {
    lassign [split $pair :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# The placed cells are routed as the route stage routes them, and the map
# shows the usage of every gcell against the tracks that it has.
global_route -allow_congestion

# MAP
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing ShowNumbers 0
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)

} message]} {
    puts "picture_congestion: $message"
    exit 1
}
exit 0
