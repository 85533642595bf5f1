# GRADE
# The core_clk period in ps comes from CORE_PERIOD_PS, one value per grade and mode: 941 for tkm and 833 for
# tkm_1200. The reset and crossing bounds follow it. The port delays stay literal, since the neighbours' delays do not
# scale with our period.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set to a period in ps"
}
set core_period $::env(CORE_PERIOD_PS)

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PLACEMENT MARGIN
# Before the tree is built, setup carries 30 ps more uncertainty. The lane stall chain launches from the multiplier
# stages on the far side of the tree and lost 37 to 43 ps to launch and capture skew once the tree was built, so the
# placer and the placement repair keep that much in hand.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_uncertainty -setup 58 [get_clocks core_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the test enable of the clock gates low. The flow sets SCAN_FREE to 1 and
# leaves both free, so that their nets are buffered and the shift paths get hold repair along with the functional ones.
set scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE) eq "1"}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical Liberty view, so its own delays carry a 10% derate instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# FLOW HOLD MARGIN
# The flow sets PORT_HOLD_MARGIN (ps) to repair hold at the core_clk inputs with room to spare. Its sessions load both
# corners, so the reference register of the port budgets is chosen for both at once, and it lay 11 ps later at FF than
# the one that a session of the fast corner alone chooses. Sign-off reads the budgets without the margin.
set port_hold_margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? -$::env(PORT_HOLD_MARGIN) : 0}]
# For the same reason the flow sets PORT_SETUP_MARGIN (ps) once the tree is built. At SS the reference register of its
# two-corner sessions lay 31 ps earlier than the one that a session of the slow corner alone chooses, so the lane inputs
# met 833 ps by 20.6 ps in the flow and missed by 10.2 ps in a session like sign-off's (run a2).
set port_setup_margin 0
if {[info exists ::env(PORT_SETUP_MARGIN)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set port_setup_margin $::env(PORT_SETUP_MARGIN)
}

# POSTING LANES
set post_inputs [get_ports {post_valid[*] post_last[*] post_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {420 + $port_setup_margin}] $post_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min $port_hold_margin $post_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 420 [get_ports {post_ready[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {post_ready[*]}]

# RESULT STREAM
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {470 + $port_setup_margin}] [get_ports res_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min $port_hold_margin [get_ports res_ready]
set res_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 470 $res_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $res_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on apb_clk. Their ports carry no functional data, so they get the
# loose shift-mode budgets scaled to each clock, which any placement meets.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 300 $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min $port_hold_margin $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max 300 $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival apb_clk] -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_out[7]}]

# SCAN ENABLES IN THE FLOW
# Left free, both are timed for setup only, since the tester holds them steady around every shift edge. Their bound
# is a fixed 941 ps from the ideal clock edge at every grade, so that their buffer trees stay within the 1,062.5 MHz
# cycle and no grade's period asks more of them.
if {$scan_free} {
  set_input_delay -clock core_clk -max 0 [get_ports {scan_en test_mode}]
  set_max_delay 941 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# RESETS
# Both resets are asserted asynchronously and enter only their reset synchronizers, so they are bounded to one
# core_clk period instead of being timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The reset synchronizers take the release on the clock, so no hold relation exists at their inputs.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# Requests, acknowledges and the data they qualify cross between core_clk and apb_clk through two-flop
# synchronizers. The held data must arrive before the qualifying request or acknowledge is seen, so every crossing
# is bounded to one core_clk period without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The receiving synchronizer samples asynchronously, so a hold check across the clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
