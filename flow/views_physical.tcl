source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)
set view_dir $::env(VIEW_DIR)

# ABSTRACT AND NETLIST
write_abstract_lef $view_dir/tkm.lef
write_verilog -remove_cells {FILLER*} $view_dir/tkm.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/tkm.spef

