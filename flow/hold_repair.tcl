# HOLD REPAIR
# Scan shift paths run from a flop straight into its neighbour's SI pin, and no ECO swap can shorten them, so they are
# repaired first with their own margin, and the functional paths then with theirs while the SI pins are left out.
# The platform bars the HB delay cells with the other xp cells, which left BUFx2 (about 6 ps at FF) as the only hold
# cell: r22's tree stage put in 9,137 of them. HB1xp67 to HB4xp67 (about 15 to 39 ps) are freed for a first pass.
# Repair then takes HB4xp67 almost everywhere, which costs about 90 ps at SS, so a second pass with BUFx2 alone
# finishes the endpoints where setup has less to spare (trial t3).
proc repair_hold_pass {scan_margin margin} {
  repair_timing -hold -hold_margin $scan_margin -verbose
  set_false_path -hold -to [get_pins */SI]
  repair_timing -hold -hold_margin $margin -verbose
  unset_path_exceptions -hold -to [get_pins */SI]
}

proc repair_hold {scan_margin margin} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_hold_pass $scan_margin $margin
  set_dont_use $delay_cells
  repair_hold_pass $scan_margin $margin
}
