source flow/setup.tcl
set corner [lindex [split $::env(CORNERS)] 0]
load_stage $::env(PREVIOUS_DB)

# PARASITICS AND CONSTRAINTS
# The model's SDC has no driving cell, since the top drives the ports with its own cells.
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING MODEL
write_timing_model -library_name tkm_$corner -cell_name tkm $::env(VIEW_DIR)/tkm_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
