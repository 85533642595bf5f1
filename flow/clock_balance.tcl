# PORT REGISTERS
# Registers that take a functional input or drive a functional output.
proc port_register_clock_pins {} {
  set inputs [get_ports {post_valid[*] post_last[*] post_data[*] res_ready}]
  set outputs [get_ports {post_ready[*] res_valid res_last res_data[*]}]
  set pins [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {$clock_pin ne ""} { dict set pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $pins]
}

proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# BALANCE
# The port registers near the root see the clock well before those at the far corners of the west edge. Each pass
# puts one more buffer in front of the port registers of a leaf net that are more than the tolerance ahead of the
# latest arrival before balancing, so that they close up on it. A buffer adds about 30 ps at SS, hence a tolerance of
# half that, and the target stays fixed so that a register pushed past it does not raise it. Other registers on the
# same leaf keep their arrival.
set balance_tolerance 16.0
set port_clock_pins [port_register_clock_pins]
puts "port registers: [llength $port_clock_pins]"
for {set pass 1} {$pass <= 4} {incr pass} {
  set arrivals [lmap pin $port_clock_pins {clock_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$pass == 1} {
    set balance_target [tcl::mathfunc::max {*}$arrivals]
  }
  puts [format "port balance pass %d: arrivals %.1f to %.1f ps, mean %.1f ps, target %.1f ps" $pass \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $balance_target]
  set early [dict create]
  foreach pin $port_clock_pins arrival $arrivals {
    if {$arrival < $balance_target - $balance_tolerance} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {$pass == 4 || [dict size $early] == 0} break
  set index 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
      -buffer_name port_balance_${pass}_$index -net_name port_balance_${pass}_$index
    incr index
  }
  puts "port balance pass $pass: $index buffers"
  detailed_placement
  estimate_parasitics -placement
  # Arrivals are read only after a full timing update.
  report_worst_slack -max -digits 1
}
