source flow/read_corners.tcl
read_def $::env(METAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
source flow/scan_record.tcl

# SAVE
set stage $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stage.odb
write_def $stage.def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$::env(DESIGN_NAME).spef
read_spef $reports/$::env(DESIGN_NAME).spef

# The port delays are set again on the extracted wires, whose register
# nearest the mean clock arrival is the one that sign-off takes.
read_sdc $::env(SDC_FILE)
source flow/report_clock.tcl
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/hold_ends.txt
