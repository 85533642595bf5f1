source flow/setup.tcl
load_stage $::env(PREVIOUS_DB)

# MODE CONSTRAINTS
# The SDC is written after the tree and with extracted parasitics, so that its port budgets refer to this layout.
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 3 $::env(VIEW_SDC)
