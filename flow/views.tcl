set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# The constraints without set_driving_cell, because the timing model would
# count the driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
