# Setup paths of one block at one grade, written as JSON for scripts/grade_report.py. The grade's period comes from
# CORE_PERIOD_PS through the constraints. A routed block is read with the SPEF in SPEF, a globally routed one with
# its guides in GUIDE_FILE, an earlier one with placement estimates. Every core_clk endpoint with less than SLACK_MAX ps of setup slack at the first corner is kept.
source flow/setup.tcl
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
load_stage $::env(PREVIOUS_DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    error "no parasitics in $::env(SPEF)"
  }
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GUIDE_FILE)] && $::env(GUIDE_FILE) ne ""} {
  read_guides $::env(GUIDE_FILE)
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set corner [lindex [split $::env(CORNERS)] 0]
report_checks -path_delay max -corner $corner -path_group core_clk -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -format json > $::env(PATHS_JSON)
puts "paths written to $::env(PATHS_JSON)"
puts [format "period %.0f ps, setup WNS %.1f ps, TNS %.1f ps at %s" [get_property [get_clocks core_clk] period] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $corner]
