source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_guides $::env(GUIDE_FILE)

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
check_antennas

write_db $::env(STAGE_DB)

# EXTRACTED TIMING
# The router's patches are dropped by extraction, so the database is written first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
report_stage route
