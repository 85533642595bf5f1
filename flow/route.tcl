source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_guides $::env(GUIDE_FILE)

# DETAILED ROUTE
set drc_report $::env(REPORT_DIR)/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_antennas

write_db $::env(STAGE_DB)

# The stage stops on any router violation, once the database is written for a look. The router writes its report
# even when clean, so a missing file means it never finished.
if {![file exists $drc_report]} {
  error "detailed_route left no report in $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ROUTE: $violations router violations"
if {$violations > 0} {
  error "detailed_route left $violations violations, see $drc_report"
}

# EXTRACTED TIMING
# The router's patches are dropped by extraction, so the database is written first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
report_stage route
