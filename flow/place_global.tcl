source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)

# GLOBAL PLACEMENT
# The spare groups are fixed, so the placer works round them.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(STAGE_DB)
