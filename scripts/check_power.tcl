# Power is judged at the typical corner, as sign-off does, so each slow
# library named by the flow is read in its typical twin. The macros have a
# typical view only and are read as they are.
foreach lib $::env(LIB_FILES) {
    read_liberty [string map {_SS_ _TT_} $lib]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# CONSTRAINTS AND PARASITICS
# A routed layout is extracted with the platform's rules. A placed one has
# no wires yet, so its parasitics are estimated from placement.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source $::env(SDC_FILE)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(POWER_REPORT).spef
    read_spef $::env(POWER_REPORT).spef
    puts "parasitics extracted"
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    puts "parasitics estimated"
}

# ACTIVITY AND POWER
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated > $::env(POWER_REPORT).annotation
report_power -digits 6 > $::env(POWER_REPORT)
