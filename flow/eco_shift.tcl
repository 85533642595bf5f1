source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# SHIFT MODE
# The swaps are judged in shift mode too, with the extracted parasitics of the routed block. A miss is printed as a
# warning and left to sign-off, which times shift mode one corner at a time with its own extraction.
foreach corner [split $::env(CORNERS)] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
report_stage $::env(STAGE_NAME)
foreach {corner min_max} [list [lindex [split $::env(CORNERS)] 0] max [lindex [split $::env(CORNERS)] end] min] {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
  if {$slack < 0} {
    puts [format "WARNING: shift mode misses %s at %s by %.1f ps" [expr {$min_max eq "max" ? "setup" : "hold"}] $corner [expr {-$slack}]]
  }
}
