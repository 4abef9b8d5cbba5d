source flow/read_libraries.tcl
read_def $::env(PICTURE_DEF)

# Supply straps and rails would cover the cells, so only the placement and
# the macros are drawn.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    $::env(PICTURE_FILE)
