source flow/read_libraries.tcl
read_def $::env(PICTURE_DEF)

# Supply straps and rails would cover the cells, so only the layers named in
# PICTURE_LAYERS are drawn over the placement and the macros.
set options [list -display_option {Layers/* false} -display_option {Instances/* true}]
foreach layer [split [string trim [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]]] {
    if {$layer ne ""} {
        lappend options -display_option [list Layers/$layer true]
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
