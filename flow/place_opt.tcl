source flow/setup.tcl
source flow/mirror.tcl
load_stage $::env(PREVIOUS_DB)
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ELECTRICAL REPAIR
repair_design -verbose
detailed_placement
mirror_cells
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect

# CHECKS
require_clean_setup

write_db $::env(STAGE_DB)
