source flow/setup.tcl
source flow/port_registers.tcl
load_stage $::env(PREVIOUS_DB)
set corner [lindex [split $::env(CORNERS)] 0]
if {![file exists $::env(SPEF)]} {
  error "no parasitics in $::env(SPEF)"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PORT REGISTER WINDOW
# The registers on port paths must lie within 5% of the period of the register mean at every corner. The flow aims
# at 25 ps and stops here, before the ECO, when a corner is outside the limit.
set pins [port_register_clock_pins]
set offsets [port_offsets $pins $corner]
set worst 0.0
foreach pin $pins offset $offsets {
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin [get_full_name $pin]
  }
}
set limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
puts [format "port window at %s: %d port registers %+.1f to %+.1f ps from the register mean of %.1f ps, worst %s, limit %.2f ps, aim 25 ps" \
  $corner [llength $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [register_mean_arrival $corner] \
  $worst_pin $limit]
if {abs($worst) > $limit} {
  error [format "port window at %s: %.1f ps is outside the limit of %.2f ps" $corner $worst $limit]
}
