source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $::env(GUIDE_FILE) -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# TIMING REPAIR
global_route -start_incremental
# Routed nets came out up to 14% slower in slew than their global-route estimate (the scan enable's branches along the
# west column), so slew is repaired with 20% to spare.
repair_design -slew_margin 20 -verbose
repair_timing -setup -repair_tns 100 -verbose
# Timing repair can take out the buffers of a high-fanout net: in r21 it removed 13, the core reset's tree among them,
# and left 26 reset pins at 0.40 ns against the 0.32 ns slew limit. Slew is repaired once more before hold.
repair_design -slew_margin 20 -verbose
# Scan shift paths run from a flop straight into its neighbour's SI pin, and no ECO swap can shorten them, so they are
# repaired first with their own margin, and the functional paths then with theirs while the SI pins are left out.
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN_PS) -verbose
set_false_path -hold -to [get_pins */SI]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
unset_path_exceptions -hold -to [get_pins */SI]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_final.rpt -guide_file $::env(GUIDE_FILE)
global_connect
estimate_parasitics -global_routing
require_clean_setup
report_stage grt


write_db $::env(STAGE_DB)
