source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)

# FILL
# Only filler cells go in after routing, since decap cells could break spacing to the routed wires. Each
# threshold flavour needs its own fillers beside its cells.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {FILLER*} $::env(STAGE_NETLIST)
