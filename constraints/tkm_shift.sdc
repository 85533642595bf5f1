# GRADE
# The reset and crossing bounds follow the functional core_clk period of the grade, CORE_PERIOD_PS in ps.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set to a period in ps"
}
set core_period $::env(CORE_PERIOD_PS)

# CLOCKS
# Both clocks shift the chains at 100 MHz from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on apb_clk. The tester drives and strobes at 40% of the period,
# which leaves the rest to the wires between the south edge and the chain ends.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 4000 $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max 4000 $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival apb_clk] -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The functional ports toggle during shift but are neither driven nor strobed by the tester in step with it.
# They keep the same 40% budgets so that every port path stays constrained.
set core_inputs [get_ports {post_valid[*] post_last[*] post_data[*] res_ready}]
set core_outputs [get_ports {post_ready[*] res_valid res_last res_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 4000 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 4000 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival apb_clk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival apb_clk] -min 0 $apb_outputs

# RESETS
# Both resets are asserted asynchronously and enter only their reset synchronizers, so they are bounded instead of
# being timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The reset synchronizers take the release on the clock, so no hold relation exists at their inputs.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# Each chain stays in one domain, so only the functional handshake crosses. Its held data must arrive before the
# qualifying request or acknowledge is seen, and the bound is the same as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The receiving synchronizer samples asynchronously, so a hold check across the clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
