source flow/setup.tcl
source flow/hold_repair.tcl
source flow/mirror.tcl
load_stage $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROUTING CORRECTION
# Placement estimates take clock wires straight across the keep-out, where routed wires go round it, so the west
# column's port registers came out 12 to 28 ps later at global route than the balance saw (runs r10 and r11). A
# global route of the built tree gives each port register's offset from the register mean as routing sees it, and
# the balance corrects the placement figure by the difference.
source flow/port_registers.tcl
set port_pins [port_register_clock_pins]
set placed_offsets [port_offsets $port_pins ss]
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_offsets [port_offsets $port_pins ss]
set route_correction [dict create]
foreach pin $port_pins placed $placed_offsets routed $routed_offsets {
  dict set route_correction [get_full_name $pin] [expr {$routed - $placed}]
}
set corrections [dict values $route_correction]
puts [format "routing correction of the port registers: %+.1f to %+.1f ps" [tcl::mathfunc::min {*}$corrections] \
  [tcl::mathfunc::max {*}$corrections]]
estimate_parasitics -placement

# PORT REGISTER BALANCE
source flow/clock_balance.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_stage cts_tree

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. The hold margin covers the difference between
# estimated and extracted parasitics and the SLVT swaps of the routed ECO.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
repair_hold $::env(SCAN_HOLD_MARGIN_PS) $::env(HOLD_MARGIN_PS)
detailed_placement
mirror_cells
check_placement -verbose
global_connect
estimate_parasitics -placement
require_clean_setup
report_stage cts

# SPARE FLOPS
# The spare flops are sinks of the tree now, and do-not-touch from here on like the rest of their group
# (flow/spares.py), which the tree builder would have refused.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_dff\d+$} [$inst getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
      error "spare flop [$inst getName] is not on the clock tree"
    }
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops on the tree, now do-not-touch: $spare_flops"

write_db $::env(STAGE_DB)
