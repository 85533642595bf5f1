source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)

# TIE CELLS
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# GLOBAL PLACEMENT
# Synthesis buffers go first, so that the timing-driven placer sizes and buffers from the real wire lengths.
remove_buffers
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(STAGE_DB)
