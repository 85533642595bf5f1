source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)

# TIE CELLS
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# SYNTHESIS BUFFERS
# Synthesis buffers go before global placement, so that the timing-driven placer sizes and buffers from the real wire
# lengths. The spare groups go in after this stage (flow/spares.py), so neither step touches them.
remove_buffers

write_db $::env(STAGE_DB)
