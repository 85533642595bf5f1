source flow/setup.tcl
source flow/hold_repair.tcl
source flow/mirror.tcl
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
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
# Timing repair took out the buffers of a high-fanout net in r21, the core reset's tree among them, and left 26 reset
# pins at 0.40 ns against the 0.32 ns slew limit. It now keeps every buffer, and slew is still repaired once more
# before hold.
repair_design -slew_margin 20 -verbose
repair_hold $::env(SCAN_HOLD_MARGIN_PS) $::env(HOLD_MARGIN_PS)
detailed_placement
mirror_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_final.rpt -guide_file $::env(GUIDE_FILE)
global_connect
estimate_parasitics -global_routing
require_clean_setup
report_stage grt


write_db $::env(STAGE_DB)
